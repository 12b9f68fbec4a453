module packet_unpacker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cluster_valid,
  input  wire [127:0] cluster_data,
  output wire         cluster_ready,

  output wire [479:0] cfg,

  output reg          map_write_valid,
  input  wire         map_write_ready,
  output reg  [124:0] map_write_packet,

  output reg          push_valid,
  input  wire         push_ready,
  output wire [5:0]   push_track,
  output wire         push_pair,
  output reg  [63:0]  push_first,
  output wire [63:0]  push_second,

  input  wire         pop_valid,
  input  wire [5:0]   pop_track,
  input  wire         pop_pair,

  output reg  [7:0]   dropped_count,
  output reg  [5:0]   unknown_count
);

  localparam [2:0] TYPE_SEED = 3'd0;
  localparam [2:0] TYPE_CLUSTER = 3'd1;
  localparam [2:0] TYPE_CONFIG = 3'd2;
  localparam [2:0] TYPE_MAP_WRITE = 3'd3;

  function automatic integer register_width(input integer address);
    case (address)
      0: register_width = 12;
      2, 3, 6, 8: register_width = 16;
      default: register_width = 24;
    endcase
  endfunction

  function automatic register_signed(input integer address);
    case (address)
      0, 3, 6, 8: register_signed = 1'b0;
      default: register_signed = 1'b1;
    endcase
  endfunction

  // input register
  // two slots, each loaded straight from the port; the head slot is the packet
  // being decided
  reg  [127:0] slot0_data;
  reg  [127:0] slot1_data;
  reg  [1:0]   slot_valid;
  reg          write_select;
  reg          read_select;
  reg          data_select;
  reg          ready_register;
  wire         transfer;
  wire         slot0_clk;
  wire         slot1_clk;

  assign cluster_ready = ready_register & rst_n;
  assign transfer = cluster_valid & cluster_ready;

  clock_gate u_slot0_gate (
    .clk        (clk),
    .enable     (transfer & ~write_select),
    .test_enable(scan_en),
    .gated_clk  (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk        (clk),
    .enable     (transfer & write_select),
    .test_enable(scan_en),
    .gated_clk  (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    slot0_data <= cluster_data;
  end

  always @(posedge slot1_clk) begin
    slot1_data <= cluster_data;
  end

  // decode
  // the fields that decide acceptance and the data fields are selected by two
  // copies of the slot pointer, which keeps the data fan-out off the decision
  wire [124:0] head;
  wire [10:0]  head_key;
  wire         head_valid;
  wire [2:0]   head_type;
  wire [5:0]   head_track;
  wire         head_last;
  wire [7:0]   head_address;
  wire         is_seed;
  wire         is_cluster;
  wire         is_config;
  wire         is_map_write;
  wire         is_unknown;

  assign head = data_select ? slot1_data[124:0] : slot0_data[124:0];
  assign head_key = read_select ? slot1_data[127:117] : slot0_data[127:117];
  assign head_valid = slot_valid[read_select];
  assign head_type = head_key[10:8];
  assign head_track = head_key[7:2];
  assign head_last = head_key[1];
  assign head_address = head_key[7:0];

  assign is_seed = head_valid & (head_type == TYPE_SEED);
  assign is_cluster = head_valid & (head_type == TYPE_CLUSTER);
  assign is_config = head_valid & (head_type == TYPE_CONFIG);
  assign is_map_write = head_valid & (head_type == TYPE_MAP_WRITE);
  assign is_unknown = head_valid & head_type[2];

  // queue reservation
  reg  [3:0]  reserved_count [0:63];
  reg  [63:0] open_tracks;
  wire [63:0] room_one;
  wire [63:0] room_two;
  wire        stall;
  wire        track_open;
  wire        accept_seed;
  wire        accept_queued;
  wire        accept_dropped;
  wire        accept_config;
  wire        accept_map_write;
  wire        accept;
  wire        load_convert;

  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : g_room
      assign room_one[t] = ~reserved_count[t][3];
      assign room_two[t] = ~reserved_count[t][3] & ~(&reserved_count[t][2:0]);
    end
  endgenerate

  assign stall = push_valid & ~push_ready;
  assign track_open = open_tracks[head_track];

  assign accept_seed = is_seed & room_two[head_track] & ~stall;
  assign accept_queued = is_cluster & track_open & room_one[head_track] & ~stall;
  assign accept_dropped = is_cluster & ~track_open;
  // a held conversion stage still reads y0_base and z0, so a write waits for it
  assign accept_config = is_config & ~stall;
  assign accept_map_write = is_map_write & (~map_write_valid | map_write_ready);
  assign accept = accept_seed | accept_queued | accept_dropped | accept_config |
                  accept_map_write | is_unknown;
  assign load_convert = accept_seed | accept_queued;

  // the port stays ready only while the head moves on: a head that is held
  // would otherwise let a third packet in behind the two slots
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      data_select <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (transfer) begin
        slot_valid[write_select] <= 1'b1;
        write_select <= ~write_select;
      end
      if (accept) begin
        slot_valid[read_select] <= 1'b0;
        read_select <= ~read_select;
        data_select <= ~read_select;
      end
      ready_register <= ~(head_valid & ~accept);
    end
  end

  generate
    for (t = 0; t < 64; t = t + 1) begin : g_reserve
      wire here = head_track == t;
      wire popped = pop_valid & (pop_track == t);

      always @(posedge clk) begin
        if (!rst_n)
          reserved_count[t] <= 4'd0;
        else
          reserved_count[t] <= reserved_count[t]
                               + {2'b00, accept_seed & here, accept_queued & here}
                               - {2'b00, popped & pop_pair, popped & ~pop_pair};
      end
    end
  endgenerate

  // open tracks and counts
  always @(posedge clk) begin
    if (!rst_n) begin
      open_tracks <= 64'd0;
      dropped_count <= 8'd0;
      unknown_count <= 6'd0;
    end else begin
      if (accept_seed) begin
        open_tracks[head_track] <= 1'b1;
      end
      if (accept_queued & head_last) begin
        open_tracks[head_track] <= 1'b0;
      end
      if (accept_dropped & ~&dropped_count) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (is_unknown & ~&unknown_count) begin
        unknown_count <= unknown_count + 6'd1;
      end
    end
  end

  // configuration registers
  genvar a;
  generate
    for (a = 0; a < 20; a = a + 1) begin : g_config
      localparam integer WIDTH = register_width(a);
      reg  [WIDTH-1:0] value;
      wire             write;
      wire             config_clk;

      assign write = accept_config & (head_address == a);

      clock_gate u_gate (
        .clk        (clk),
        .enable     (write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
      );

      always @(posedge config_clk) begin
        if (!rst_n)
          value <= {WIDTH{1'b0}};
        else
          value <= head[WIDTH-1:0];
      end

      if (WIDTH == 24) begin : g_full
        assign cfg[24*a +: 24] = value;
      end else begin : g_extend
        assign cfg[24*a +: 24] = {{(24 - WIDTH){register_signed(a) & value[WIDTH-1]}}, value};
      end
    end
  endgenerate

  wire [11:0] pad_pitch = cfg[11:0];
  wire [23:0] y0_base = cfg[47:24];
  wire [15:0] y0_step = cfg[63:48];
  wire [15:0] v_drift = cfg[87:72];
  wire [23:0] z0 = cfg[119:96];

  // map-write hand-over
  wire map_write_clk;

  clock_gate u_map_write_gate (
    .clk        (clk),
    .enable     (accept_map_write),
    .test_enable(scan_en),
    .gated_clk  (map_write_clk)
  );

  always @(posedge map_write_clk) begin
    map_write_packet <= head[124:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      map_write_valid <= 1'b0;
    else if (accept_map_write)
      map_write_valid <= 1'b1;
    else if (map_write_ready)
      map_write_valid <= 1'b0;
  end

  // conversion, partial products
  // the products are split so that no adder tree in this cycle sums more than
  // eight rows; the next stage adds the parts with the origins
  wire [11:0] head_pad = head[110:99];
  wire [13:0] head_time = head[98:85];
  wire [6:0]  head_row = head[117:111];

  reg         convert_valid;
  reg         convert_seed;
  reg  [5:0]  convert_track;
  reg         convert_last;
  reg  [6:0]  convert_row;
  reg  [17:0] pad_low_product;
  reg  [17:0] pad_high_product;
  reg  [18:0] row_product;
  reg  [21:0] time_low_product;
  reg  [21:0] time_high_product;
  reg  [71:0] convert_payload;
  wire        convert_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [22:0] row_product_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_product_full = $signed({1'b0, head_row}) * $signed(y0_step);

  clock_gate u_convert_gate (
    .clk        (clk),
    .enable     (load_convert),
    .test_enable(scan_en),
    .gated_clk  (convert_clk)
  );

  always @(posedge convert_clk) begin
    convert_seed <= head_type == TYPE_SEED;
    convert_track <= head_track;
    convert_last <= head_last & (head_type == TYPE_CLUSTER);
    convert_row <= head_row;
    pad_low_product <= head_pad * pad_pitch[5:0];
    pad_high_product <= head_pad * pad_pitch[11:6];
    row_product <= row_product_full[22:4];
    time_low_product <= head_time * v_drift[7:0];
    time_high_product <= head_time * v_drift[15:8];
    convert_payload <= head[84:13];
  end

  always @(posedge clk) begin
    if (!rst_n)
      convert_valid <= 1'b0;
    else if (!stall)
      convert_valid <= load_convert;
  end

  // conversion, sums and saturation
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] y_sum;
  wire signed [35:0] z_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [24:0] y_wide;
  wire signed [24:0] z_wide;
  wire        [17:0] y_value;
  wire        [17:0] z_value;

  assign y_sum = $signed({14'd0, pad_low_product})
               + $signed({8'd0, pad_high_product, 6'd0})
               + $signed({{1{y0_base[23]}}, y0_base, 7'd0})
               + $signed({{6{row_product[18]}}, row_product, 7'd0});
  assign z_sum = $signed({14'd0, time_low_product})
               + $signed({6'd0, time_high_product, 8'd0})
               + $signed({{1{z0[23]}}, z0, 11'd0});
  assign y_wide = y_sum[31:7];
  assign z_wide = z_sum[35:11];

  function automatic [17:0] saturate18(input signed [24:0] value);
    if (value > 25'sd131071)
      saturate18 = 18'h1ffff;
    else if (value < -25'sd131072)
      saturate18 = 18'h20000;
    else
      saturate18 = value[17:0];
  endfunction

  assign y_value = saturate18(y_wide);
  assign z_value = saturate18(z_wide);

  // queue entries
  reg  [58:0] second_fields;
  wire        push_clk;
  wire        advance;

  assign advance = convert_valid & ~stall;

  clock_gate u_push_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always @(posedge push_clk) begin
    push_first <= {convert_seed, convert_last, convert_track, convert_row, y_value, z_value,
                   convert_seed ? convert_payload[60:48] : convert_payload[71:59]};
    second_fields <= {convert_payload[71:61], convert_payload[47:0]};
  end

  always @(posedge clk) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else if (!stall)
      push_valid <= convert_valid;
  end

  assign push_track = push_first[61:56];
  assign push_pair = push_first[63];
  assign push_second = {2'b11, second_fields, 3'b000};

endmodule
