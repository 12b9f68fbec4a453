module pending_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push_valid,
  output reg         push_ready,
  input  wire [5:0]  push_track,
  input  wire        push_pair,
  input  wire [63:0] push_first,
  input  wire [63:0] push_second,

  input  wire        pop_valid,
  input  wire [5:0]  pop_track,
  input  wire        pop_pair,

  output reg         read_parity,
  output wire [63:0] ram0_data,
  output wire [63:0] ram1_data,

  output reg  [63:0] head_cluster,
  output reg  [63:0] head_seed
);

  // per-track pointers
  reg [2:0] write_pointer [0:63];
  reg [2:0] read_pointer  [0:63];
  reg [3:0] stored_count  [0:63];
  reg [7:0] seed_slots    [0:63];

  // pops
  wire [2:0] pop_slot;
  wire       pop_parity;
  wire [1:0] ram_read;
  wire [7:0] read_address0;
  wire [7:0] read_address1;

  assign pop_slot = read_pointer[pop_track];
  assign pop_parity = pop_slot[0];
  assign ram_read[0] = pop_valid & (pop_pair | ~pop_parity);
  assign ram_read[1] = pop_valid & (pop_pair | pop_parity);
  assign read_address0 = {pop_track, pop_slot[2:1] + {1'b0, pop_slot[0]}};
  assign read_address1 = {pop_track, pop_slot[2:1]};

  // incoming entries
  wire       push_take;
  wire [2:0] push_slot;
  wire [2:0] second_slot;
  wire [72:0] incoming0;
  wire [72:0] incoming1;

  assign push_take = push_valid & push_ready;
  assign push_slot = write_pointer[push_track];
  assign second_slot = push_slot + 3'd1;
  assign incoming0 = {push_slot[0], push_track, push_slot[2:1], push_first};
  assign incoming1 = {second_slot[0], push_track, second_slot[2:1], push_second};

  // write buffer
  // entries are written to the RAMs in push order, so each track's entries
  // reach their RAM in slot order and a count per track says which are stored
  wire [72:0] buffer_entry [0:3];
  reg  [1:0]  buffer_head;
  reg  [2:0]  buffer_count;
  wire [1:0]  buffer_next;
  wire [1:0]  buffer_tail;
  wire [1:0]  buffer_after_tail;
  wire [72:0] sequence0;
  wire [72:0] sequence1;
  wire        sequence0_valid;
  wire        sequence1_valid;
  wire        write0;
  wire        write1;
  wire [1:0]  written;
  wire [1:0]  incoming_count;
  wire        keep0;
  wire        keep1;
  wire [2:0]  buffer_count_next;

  assign buffer_next = buffer_head + 2'd1;
  assign buffer_tail = buffer_head + buffer_count[1:0];
  assign buffer_after_tail = buffer_tail + 2'd1;

  assign sequence0 = (buffer_count != 3'd0) ? buffer_entry[buffer_head] : incoming0;
  assign sequence1 = (buffer_count >= 3'd2) ? buffer_entry[buffer_next] :
                     (buffer_count == 3'd1) ? incoming0 : incoming1;
  assign sequence0_valid = (buffer_count != 3'd0) | push_take;
  assign sequence1_valid = (buffer_count >= 3'd2) | (buffer_count == 3'd1 & push_take) |
                           (push_take & push_pair);

  assign write0 = sequence0_valid & ~ram_read[sequence0[72]];
  assign write1 = write0 & sequence1_valid & (sequence1[72] != sequence0[72]) &
                  ~ram_read[sequence1[72]];
  assign written = {1'b0, write0} + {1'b0, write1};
  assign incoming_count = push_take ? {push_pair, ~push_pair} : 2'd0;

  // an incoming entry that is not written goes in behind the buffered ones
  assign keep0 = push_take & ({1'b0, buffer_count} >= {2'b00, written});
  assign keep1 = push_take & push_pair & ({1'b0, buffer_count} + 4'd1 >= {2'b00, written});
  assign buffer_count_next = buffer_count + {1'b0, incoming_count} - {1'b0, written};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_buffer
      wire load0 = keep0 & (buffer_tail == b);
      wire load1 = keep1 & (buffer_after_tail == b);
      wire entry_clk;
      reg  [72:0] entry;

      assign buffer_entry[b] = entry;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (load0 | load1),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= load0 ? incoming0 : incoming1;
      end
    end
  endgenerate

  // the reservations bound each FIFO but not this buffer, which grows by one
  // for every pop that meets a push on its RAM; push_ready holds the front
  // end's push stage while the buffer could not take a pair
  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_count <= 3'd0;
      push_ready <= 1'b1;
    end else begin
      buffer_head <= buffer_head + written;
      buffer_count <= buffer_count_next;
      push_ready <= buffer_count_next <= 3'd2;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, buffer_count} + {2'b00, incoming_count} - {2'b00, written} <= 4'd4);
    end
  end

  // queue RAMs
  wire [1:0]  ram_write;
  wire [7:0]  write_address0;
  wire [7:0]  write_address1;
  wire [63:0] write_data0;
  wire [63:0] write_data1;

  assign ram_write[0] = (write0 & ~sequence0[72]) | (write1 & ~sequence1[72]);
  assign ram_write[1] = (write0 & sequence0[72]) | (write1 & sequence1[72]);
  // a RAM written this cycle takes the first entry when that one is its own,
  // so the data select waits for no write decision
  assign write_address0 = sequence0[72] ? sequence1[71:64] : sequence0[71:64];
  assign write_address1 = sequence0[72] ? sequence0[71:64] : sequence1[71:64];
  assign write_data0 = sequence0[72] ? sequence1[63:0] : sequence0[63:0];
  assign write_data1 = sequence0[72] ? sequence0[63:0] : sequence1[63:0];

  sram_256x64 u_ram0 (
    .clk         (clk),
    .chip_enable (ram_read[0] | ram_write[0]),
    .write_enable(ram_write[0]),
    .address     (ram_read[0] ? read_address0 : write_address0),
    .write_data  (write_data0),
    .read_data   (ram0_data)
  );

  sram_256x64 u_ram1 (
    .clk         (clk),
    .chip_enable (ram_read[1] | ram_write[1]),
    .write_enable(ram_write[1]),
    .address     (ram_read[1] ? read_address1 : write_address1),
    .write_data  (write_data1),
    .read_data   (ram1_data)
  );

  always @(posedge clk) begin
    if (pop_valid)
      read_parity <= pop_parity;
  end

  // entries written to a RAM are counted a cycle later, off the write decision
  reg       counted0_valid;
  reg       counted1_valid;
  reg [5:0] counted0_track;
  reg [5:0] counted1_track;

  always @(posedge clk) begin
    if (!rst_n) begin
      counted0_valid <= 1'b0;
      counted1_valid <= 1'b0;
    end else begin
      counted0_valid <= write0;
      counted1_valid <= write1;
    end
  end

  always @(posedge clk) begin
    counted0_track <= sequence0[71:66];
    counted1_track <= sequence1[71:66];
  end

  // track table
  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : g_track
      wire pushed = push_take & (push_track == t);
      wire popped = pop_valid & (pop_track == t);
      wire stored0 = counted0_valid & (counted0_track == t);
      wire stored1 = counted1_valid & (counted1_track == t);

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer[t] <= 3'd0;
          read_pointer[t] <= 3'd0;
          stored_count[t] <= 4'd0;
          head_cluster[t] <= 1'b0;
          head_seed[t] <= 1'b0;
        end else begin
          if (pushed)
            write_pointer[t] <= write_pointer[t] + {1'b0, push_pair, ~push_pair};
          if (popped)
            read_pointer[t] <= read_pointer[t] + {1'b0, pop_pair, ~pop_pair};
          stored_count[t] <= stored_count[t] + {3'd0, stored0} + {3'd0, stored1}
                             - {2'b00, popped & pop_pair, popped & ~pop_pair};
          head_cluster[t] <= (stored_count[t] != 4'd0) & ~seed_slots[t][read_pointer[t]];
          head_seed[t] <= (stored_count[t] >= 4'd2) & seed_slots[t][read_pointer[t]];
        end
      end

      always @(posedge clk) begin
        if (pushed) begin
          seed_slots[t][push_slot] <= push_pair;
          if (push_pair)
            seed_slots[t][second_slot] <= 1'b1;
        end
      end
    end
  endgenerate

endmodule
