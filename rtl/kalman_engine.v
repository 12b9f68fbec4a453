module kalman_engine #(
  parameter integer LANES = 6
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          issue_valid,
  input  [5:0]   issue_track,
  input  [63:0]  issue_entry,
  input  [479:0] cfg,
  output         engine_read_valid,
  output [5:0]   engine_read_track,
  input  [255:0] engine_state,
  input  [255:0] engine_cov,
  output         engine_write_valid,
  output [5:0]   engine_write_track,
  output [255:0] engine_write_state,
  output [255:0] engine_write_cov,
  output         lookup_valid,
  output [11:0]  lookup_u_r,
  output [11:0]  lookup_u_y,
  output [10:0]  lookup_u_z,
  input          displacement_valid,
  input  [29:0]  displacement,
  output         done_valid,
  output [5:0]   done_track,
  output         done_complete
);

  localparam integer II = (30 + LANES - 1) / LANES;
  localparam integer LANE_LATENCY = 3;
  localparam integer RECIP_LATENCY = 5;
  localparam integer MAP_LATENCY = 9;

  // offsets of the fixed steps, in cycles after the issue
  localparam integer CAPTURE = 3;
  localparam integer LOOKUP_A = 8;
  localparam integer LOOKUP_B = 10;
  localparam integer RETURN_A = LOOKUP_A + MAP_LATENCY;
  localparam integer RETURN_B = LOOKUP_B + MAP_LATENCY;
  localparam integer RECIP_IN = 12;
  localparam integer RECIP_OUT = RECIP_IN + RECIP_LATENCY;
  localparam integer WRITE_BACK = 30;
  localparam integer DONE = WRITE_BACK + 1;
  localparam integer LOOP_BOUND = 40;

  // lane products
  localparam integer P_M = 0;
  localparam integer P_Q = 1;
  localparam integer P_HY = 2;
  localparam integer P_HZ = 3;
  localparam integer P_GY = 4;
  localparam integer P_GZ = 5;
  localparam integer P_KY = 6;
  localparam integer P_KS = 7;
  localparam integer P_KC = 8;
  localparam integer P_KZ = 9;
  localparam integer P_KT = 10;
  localparam integer P_YU = 11;
  localparam integer P_SU = 12;
  localparam integer P_CU = 13;
  localparam integer P_ZU = 14;
  localparam integer P_TU = 15;
  localparam integer P_YY = 16;
  localparam integer P_YS = 17;
  localparam integer P_YC = 18;
  localparam integer P_SS = 19;
  localparam integer P_SC = 20;
  localparam integer P_CC = 21;
  localparam integer P_ZZ = 22;
  localparam integer P_ZT = 23;
  localparam integer P_TT = 24;
  localparam integer P_UY = 25;
  localparam integer P_CY = 26;
  localparam integer P_UZ = 27;
  localparam integer P_CZ = 28;
  localparam integer PRODUCTS = 29;

  // offsets by II (4, 5, 6, 8); seven lanes use the table of six
  function automatic integer by_interval(input integer ii4, input integer ii5, input integer ii6, input integer ii8);
    by_interval = II == 4 ? ii4 : II == 5 ? ii5 : II == 6 ? ii6 : ii8;
  endfunction

  // modulo schedule: the cycle in which a product enters its lane
  function automatic integer product_offset(input integer product);
    case (product)
      P_M:  product_offset = by_interval( 8, 11,  9,  5);
      P_Q:  product_offset = by_interval(12, 15, 14, 10);
      P_HY: product_offset = by_interval(13, 16, 15, 13);
      P_HZ: product_offset = by_interval(13, 16, 15, 13);
      P_GY: product_offset = by_interval(20, 20, 20, 20);
      P_GZ: product_offset = by_interval(20, 20, 20, 20);
      P_KY: product_offset = by_interval(21, 18, 19, 21);
      P_KS: product_offset = by_interval(20, 19, 18, 19);
      P_KC: product_offset = by_interval(19, 19, 21, 20);
      P_KZ: product_offset = by_interval(18, 20, 19, 19);
      P_KT: product_offset = by_interval(19, 21, 19, 18);
      P_YU: product_offset = by_interval(25, 22, 24, 25);
      P_SU: product_offset = by_interval(24, 23, 22, 23);
      P_CU: product_offset = by_interval(23, 23, 25, 24);
      P_ZU: product_offset = by_interval(22, 24, 23, 23);
      P_TU: product_offset = by_interval(23, 25, 23, 22);
      P_YY: product_offset = by_interval(25, 22, 24, 25);
      P_YS: product_offset = by_interval(25, 22, 24, 25);
      P_YC: product_offset = by_interval(25, 22, 24, 25);
      P_SS: product_offset = by_interval(24, 23, 22, 24);
      P_SC: product_offset = by_interval(24, 23, 22, 24);
      P_CC: product_offset = by_interval(23, 23, 25, 24);
      P_ZZ: product_offset = by_interval(22, 24, 23, 23);
      P_ZT: product_offset = by_interval(22, 24, 23, 23);
      P_TT: product_offset = by_interval(23, 25, 23, 22);
      P_UY: product_offset = by_interval(22, 22, 22, 22);
      P_CY: product_offset = by_interval(26, 26, 26, 26);
      P_UZ: product_offset = by_interval(22, 22, 22, 22);
      P_CZ: product_offset = by_interval(26, 26, 26, 26);
      default: product_offset = 0;
    endcase
  endfunction

  // products sorted by residue, then by number, take the lanes in turn
  function automatic integer product_lane(input integer product);
    integer other;
    integer rank;
    rank = 0;
    for (other = 0; other < PRODUCTS; other = other + 1) begin
      if (product_offset(other) % II < product_offset(product) % II ||
          (product_offset(other) % II == product_offset(product) % II && other < product)) begin
        rank = rank + 1;
      end
    end
    product_lane = rank % LANES;
  endfunction

  function automatic [PRODUCTS-1:0] lane_products(input integer lane);
    integer product;
    lane_products = {PRODUCTS{1'b0}};
    for (product = 0; product < PRODUCTS; product = product + 1) begin
      if (product_lane(product) == lane) begin
        lane_products[product] = 1'b1;
      end
    end
  endfunction

  // operands are muxed into the lane registers in the cycle before, and the result leaves
  // the lane three cycles after
  function automatic integer mux_cycle(input integer product);
    mux_cycle = product_offset(product) - 1;
  endfunction

  function automatic integer result_cycle(input integer product);
    result_cycle = product_offset(product) + LANE_LATENCY;
  endfunction

  // a result read after the cycle it leaves its lane is held in a slot field until then;
  // -II marks a result that is only read as it leaves
  function automatic integer held_until(input integer reader_cycle, input integer producer);
    held_until = reader_cycle > result_cycle(producer) ? reader_cycle : -II;
  endfunction

  function automatic [4:0] product_shift(input integer product);
    case (product)
      P_M:  product_shift = 5'd22;
      P_Q:  product_shift = 5'd6;
      P_HY: product_shift = 5'd10;
      P_HZ: product_shift = 5'd10;
      P_KY: product_shift = 5'd8;
      P_KZ: product_shift = 5'd8;
      P_KS: product_shift = 5'd14;
      P_KC: product_shift = 5'd14;
      P_KT: product_shift = 5'd14;
      P_YU: product_shift = 5'd22;
      P_ZU: product_shift = 5'd22;
      P_SU: product_shift = 5'd11;
      P_TU: product_shift = 5'd11;
      P_CU: product_shift = 5'd7;
      P_YY: product_shift = 5'd22;
      P_YS: product_shift = 5'd22;
      P_YC: product_shift = 5'd22;
      P_ZZ: product_shift = 5'd22;
      P_ZT: product_shift = 5'd22;
      P_SS: product_shift = 5'd16;
      P_SC: product_shift = 5'd16;
      P_CC: product_shift = 5'd16;
      P_TT: product_shift = 5'd16;
      P_CY: product_shift = 5'd16;
      P_CZ: product_shift = 5'd16;
      default: product_shift = 5'd0;
    endcase
  endfunction

  // the covariance update subtracts
  function automatic product_subtract(input integer product);
    case (product)
      P_YY, P_YS, P_YC, P_SS, P_SC, P_CC, P_ZZ, P_ZT, P_TT: product_subtract = 1'b1;
      default: product_subtract = 1'b0;
    endcase
  endfunction

  function automatic integer stage(input integer offset);
    stage = offset / II;
  endfunction

  // a value registered at the end of cycle offset belongs to the stage of the next cycle
  function automatic integer landing(input integer offset);
    landing = (offset + 1) / II;
  endfunction

  // arithmetic
  function automatic [23:0] saturate(input signed [47:0] value);
    if (value > 48'sd8388607) begin
      saturate = 24'h7fffff;
    end else if (value < -48'sd8388608) begin
      saturate = 24'h800000;
    end else begin
      saturate = value[23:0];
    end
  endfunction

  function automatic signed [47:0] round_shift(input signed [47:0] value, input integer shift);
    if (shift == 0) begin
      round_shift = value;
    end else begin
      round_shift = (value >>> shift) + $signed({47'b0, value[(shift > 0) ? shift - 1 : 0]});
    end
  endfunction

  function automatic [23:0] narrow(input signed [47:0] product, input integer shift);
    narrow = saturate(round_shift(product, shift));
  endfunction

  function automatic signed [47:0] wide(input [23:0] value);
    wide = $signed({{24{value[23]}}, value});
  endfunction

  // the low 16 bits of the scaled offset are dropped by the shift
  function automatic [11:0] clamp_coordinate(input signed [41:16] scaled, input [11:0] limit);
    if (scaled[41]) begin
      clamp_coordinate = 12'd0;
    end else if (scaled[40:16] > {13'b0, limit}) begin
      clamp_coordinate = limit;
    end else begin
      clamp_coordinate = scaled[27:16];
    end
  endfunction

  // slot fields
  localparam integer F_ENTRY = 0;
  localparam integer F_CHARGE = 1;
  localparam integer F_POSITION = 2;
  localparam integer F_DISTANCE = 3;
  localparam integer F_SQUARE = 4;
  localparam integer F_MAGNITUDE = 5;
  localparam integer F_FIRST = 6;
  localparam integer F_COUNTS = 7;
  localparam integer F_CHI = 8;
  localparam integer F_Y = 9;
  localparam integer F_S = 10;
  localparam integer F_C = 11;
  localparam integer F_Z = 12;
  localparam integer F_T = 13;
  localparam integer F_PYY = 14;
  localparam integer F_PYS = 15;
  localparam integer F_PYC = 16;
  localparam integer F_PSS = 17;
  localparam integer F_PSC = 18;
  localparam integer F_PCC = 19;
  localparam integer F_PZZ = 20;
  localparam integer F_PZT = 21;
  localparam integer F_PTT = 22;
  localparam integer F_INNOVATION = 23;
  localparam integer F_INVERSE = 24;
  localparam integer F_GATE_RESIDUAL = 25;
  localparam integer F_RESIDUAL_Y = 26;
  localparam integer F_RESIDUAL_Z = 27;
  localparam integer F_OUTLIER = 28;
  localparam integer F_M = 29;
  localparam integer F_KY = 30;
  localparam integer F_KS = 31;
  localparam integer F_KC = 32;
  localparam integer F_KZ = 33;
  localparam integer F_KT = 34;
  localparam integer F_UY = 35;
  localparam integer F_UZ = 36;
  localparam integer F_HY = 37;
  localparam integer F_HZ = 38;
  localparam integer F_GY = 39;
  localparam integer F_GZ = 40;
  localparam integer FIELDS = 41;
  localparam integer PORTS = 3;

  function automatic integer later(input integer a, input integer b);
    later = a > b ? a : b;
  endfunction

  // steps timed by the lane schedule
  localparam integer NOISE_SUM = result_cycle(P_Q);
  localparam integer NOISE_SCALE = NOISE_SUM + 1;
  localparam integer NOISE_ADD = NOISE_SUM + 3;
  localparam integer DECIDE = later(later(result_cycle(P_GY), result_cycle(P_GZ)), later(result_cycle(P_HY), result_cycle(P_HZ)));
  localparam integer CHI_Y = result_cycle(P_CY);
  localparam integer CHI_Z = result_cycle(P_CZ);
  localparam integer MERGE = WRITE_BACK - 1;

  function automatic integer field_width(input integer field);
    case (field)
      F_ENTRY:         field_width = 14;
      F_CHARGE:        field_width = 13;
      F_POSITION:      field_width = 36;
      F_DISTANCE:      field_width = 8;
      F_SQUARE:        field_width = 14;
      F_MAGNITUDE:     field_width = 7;
      F_FIRST:         field_width = 1;
      F_COUNTS:        field_width = 36;
      F_INNOVATION:    field_width = 48;
      F_INVERSE:       field_width = 48;
      F_GATE_RESIDUAL: field_width = 48;
      F_OUTLIER:       field_width = 1;
      default:         field_width = 24;
    endcase
  endfunction

  // the lane result that a field holds, -1 for the other fields
  function automatic integer held_product(input integer field);
    case (field)
      F_M:     held_product = P_M;
      F_KY:    held_product = P_KY;
      F_KS:    held_product = P_KS;
      F_KC:    held_product = P_KC;
      F_KZ:    held_product = P_KZ;
      F_KT:    held_product = P_KT;
      F_UY:    held_product = P_UY;
      F_UZ:    held_product = P_UZ;
      F_HY:    held_product = P_HY;
      F_HZ:    held_product = P_HZ;
      F_GY:    held_product = P_GY;
      F_GZ:    held_product = P_GZ;
      default: held_product = -1;
    endcase
  endfunction

  // offsets of the writes of a field, -1 where a port is not used
  function automatic integer field_write(input integer field, input integer port);
    field_write = -1;
    case (field)
      F_ENTRY, F_CHARGE, F_POSITION: if (port == 0) field_write = 0;
      F_DISTANCE, F_FIRST:           if (port == 0) field_write = CAPTURE;
      F_SQUARE, F_MAGNITUDE:         if (port == 0) field_write = CAPTURE + 1;
      F_COUNTS:        field_write = port == 0 ? CAPTURE : port == 1 ? MERGE : -1;
      F_CHI:           field_write = port == 0 ? CAPTURE : port == 1 ? CHI_Y : CHI_Z != CHI_Y ? CHI_Z : -1;
      F_Y:             field_write = port == 0 ? 6 : port == 1 ? result_cycle(P_YU) : -1;
      F_S:             field_write = port == 0 ? 7 : port == 1 ? result_cycle(P_SU) : -1;
      F_C:             field_write = port == 0 ? CAPTURE : port == 1 ? result_cycle(P_CU) : -1;
      F_Z:             field_write = port == 0 ? 6 : port == 1 ? result_cycle(P_ZU) : -1;
      F_T:             field_write = port == 0 ? CAPTURE : port == 1 ? result_cycle(P_TU) : -1;
      F_PYY:           field_write = port == 0 ? 10 : port == 1 ? result_cycle(P_YY) : -1;
      F_PYS:           field_write = port == 0 ? 10 : port == 1 ? result_cycle(P_YS) : -1;
      F_PYC:           field_write = port == 0 ? 7 : port == 1 ? result_cycle(P_YC) : -1;
      F_PSS:           field_write = port == 0 ? 9 : port == 1 ? NOISE_ADD : result_cycle(P_SS);
      F_PSC:           field_write = port == 0 ? 6 : port == 1 ? result_cycle(P_SC) : -1;
      F_PCC:           field_write = port == 0 ? 7 : port == 1 ? result_cycle(P_CC) : -1;
      F_PZZ:           field_write = port == 0 ? 9 : port == 1 ? result_cycle(P_ZZ) : -1;
      F_PZT:           field_write = port == 0 ? 6 : port == 1 ? result_cycle(P_ZT) : -1;
      F_PTT:           field_write = port == 0 ? CAPTURE : port == 1 ? NOISE_ADD : result_cycle(P_TT);
      F_INNOVATION:    if (port == 0) field_write = RECIP_IN - 1;
      F_INVERSE:       if (port == 0) field_write = RECIP_OUT;
      F_GATE_RESIDUAL: if (port == 0) field_write = RETURN_A + 1;
      F_RESIDUAL_Y:    if (port == 0) field_write = RETURN_B + 1;
      F_RESIDUAL_Z:    if (port == 0) field_write = RETURN_B + 1;
      F_OUTLIER:       if (port == 0) field_write = DECIDE;
      default:         if (port == 0) field_write = result_cycle(held_product(field));
    endcase
  endfunction

  // offset of the last read of a field, -II for a field with no register
  function automatic integer field_last_read(input integer field);
    case (field)
      F_ENTRY:         field_last_read = DONE;
      F_CHARGE:        field_last_read = MERGE;
      F_POSITION:      field_last_read = RETURN_B;
      F_DISTANCE:      field_last_read = 7;
      F_SQUARE:        field_last_read = 7;
      F_MAGNITUDE:     field_last_read = NOISE_SUM;
      F_FIRST:         field_last_read = later(RETURN_B + 1, DECIDE);
      F_INNOVATION:    field_last_read = later(RECIP_IN, mux_cycle(P_HY));
      F_INVERSE:       field_last_read = later(later(later(mux_cycle(P_KY), mux_cycle(P_KS)), later(mux_cycle(P_KC), mux_cycle(P_KZ))),
                                               later(mux_cycle(P_KT), later(mux_cycle(P_CY), mux_cycle(P_CZ))));
      F_GATE_RESIDUAL: field_last_read = later(RETURN_B + 1, later(mux_cycle(P_GY), mux_cycle(P_GZ)));
      F_RESIDUAL_Y:    field_last_read = later(later(mux_cycle(P_UY), mux_cycle(P_YU)), later(mux_cycle(P_SU), mux_cycle(P_CU)));
      F_RESIDUAL_Z:    field_last_read = later(later(mux_cycle(P_UZ), mux_cycle(P_ZU)), mux_cycle(P_TU));
      F_OUTLIER:       field_last_read = MERGE;
      F_M:             field_last_read = held_until(mux_cycle(P_Q), P_M);
      F_KY:            field_last_read = later(later(held_until(mux_cycle(P_YU), P_KY), held_until(mux_cycle(P_YY), P_KY)),
                                               later(held_until(mux_cycle(P_YS), P_KY), held_until(mux_cycle(P_YC), P_KY)));
      F_KS:            field_last_read = later(held_until(mux_cycle(P_SU), P_KS), later(held_until(mux_cycle(P_SS), P_KS), held_until(mux_cycle(P_SC), P_KS)));
      F_KC:            field_last_read = later(held_until(mux_cycle(P_CU), P_KC), held_until(mux_cycle(P_CC), P_KC));
      F_KZ:            field_last_read = later(held_until(mux_cycle(P_ZU), P_KZ), later(held_until(mux_cycle(P_ZZ), P_KZ), held_until(mux_cycle(P_ZT), P_KZ)));
      F_KT:            field_last_read = later(held_until(mux_cycle(P_TU), P_KT), held_until(mux_cycle(P_TT), P_KT));
      F_UY:            field_last_read = held_until(mux_cycle(P_CY), P_UY);
      F_UZ:            field_last_read = held_until(mux_cycle(P_CZ), P_UZ);
      F_HY, F_HZ, F_GY, F_GZ: field_last_read = held_until(DECIDE, held_product(field));
      default:         field_last_read = WRITE_BACK;
    endcase
  endfunction

  // a product whose operand leaves another lane in its own mux cycle takes it from that lane
  localparam integer HANDOVERS = 17;

  function automatic integer handover_consumer(input integer index);
    case (index)
      0:  handover_consumer = P_Q;
      1:  handover_consumer = P_YU;
      2:  handover_consumer = P_YY;
      3:  handover_consumer = P_YS;
      4:  handover_consumer = P_YC;
      5:  handover_consumer = P_SU;
      6:  handover_consumer = P_SS;
      7:  handover_consumer = P_SC;
      8:  handover_consumer = P_CU;
      9:  handover_consumer = P_CC;
      10: handover_consumer = P_ZU;
      11: handover_consumer = P_ZZ;
      12: handover_consumer = P_ZT;
      13: handover_consumer = P_TU;
      14: handover_consumer = P_TT;
      15: handover_consumer = P_CY;
      default: handover_consumer = P_CZ;
    endcase
  endfunction

  function automatic integer handover_field(input integer index);
    case (index)
      0:           handover_field = F_M;
      1, 2, 3, 4:  handover_field = F_KY;
      5, 6, 7:     handover_field = F_KS;
      8, 9:        handover_field = F_KC;
      10, 11, 12:  handover_field = F_KZ;
      13, 14:      handover_field = F_KT;
      15:          handover_field = F_UY;
      default:     handover_field = F_UZ;
    endcase
  endfunction

  genvar field;
  genvar port;
  genvar s;
  genvar k;
  genvar lane;

  // lane and reciprocal results
  wire [23:0]      lane_result [0:LANES-1];
  wire [LANES-1:0] lane_out_valid;
  wire [23:0]      recip_y;
  wire [23:0]      recip_z;
  wire             recip_y_valid;
  wire             recip_z_valid;

  // configuration
  wire [23:0]  ymap_min = cfg[5 * 24 +: 24];
  wire [15:0]  ymap_scale = cfg[6 * 24 +: 16];
  wire [23:0]  zmap_min = cfg[7 * 24 +: 24];
  wire [15:0]  zmap_scale = cfg[8 * 24 +: 16];
  wire [23:0]  r_y = cfg[9 * 24 +: 24];
  wire [23:0]  r_z = cfg[10 * 24 +: 24];
  wire [23:0]  gate = cfg[11 * 24 +: 24];
  wire [23:0]  q_ms = cfg[12 * 24 +: 24];
  wire [23:0]  q_s0 = cfg[13 * 24 +: 24];
  wire [23:0]  q_c = cfg[14 * 24 +: 24];
  wire [255:0] unused_cfg = {cfg[479:360], cfg[8 * 24 + 16 +: 8], cfg[6 * 24 + 16 +: 8], cfg[119:0]};

  // updates in flight: at[k] marks the update issued k cycles ago, which lies in stage k / II;
  // issues are II or a multiple apart, so at most one update has a given offset modulo II
  reg  [DONE:1] issued;
  wire [DONE:0] at = {issued, issue_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= {DONE{1'b0}};
    end else begin
      issued <= {issued[DONE-1:1], issue_valid};
    end
  end

  // write ports of the slot fields
  wire [47:0] write_data [0:FIELDS*PORTS-1];
  wire        write_enable [0:FIELDS*PORTS-1];

  generate
    for (field = 0; field < FIELDS; field = field + 1) begin : slot_field
      localparam integer FIRST = landing(field_write(field, 0));
      localparam integer LAST = stage(field_last_read(field));
      localparam integer WIDTH = field_width(field);

      for (s = FIRST; s <= LAST; s = s + 1) begin : slot
        reg  [WIDTH-1:0] value;
        wire [PORTS-1:0] hit;
        wire             move = s > FIRST && at[(s > FIRST) ? s * II - 1 : 0];

        for (port = 0; port < PORTS; port = port + 1) begin : writes
          if (field_write(field, port) >= 0 && landing(field_write(field, port)) == s) begin : used
            assign hit[port] = write_enable[field * PORTS + port];
          end else begin : unused
            assign hit[port] = 1'b0;
          end
        end

        wire [WIDTH-1:0] next_value = hit[2] ? write_data[field * PORTS + 2][WIDTH-1:0] :
                                      hit[1] ? write_data[field * PORTS + 1][WIDTH-1:0] :
                                      hit[0] ? write_data[field * PORTS][WIDTH-1:0] :
                                      slot_field[field].slot[(s > FIRST) ? s - 1 : s].value;

        if (WIDTH >= 8) begin : gated
          wire stage_clk;

          clock_gate u_gate (
            .clk        (clk),
            .enable     (|hit | move),
            .test_enable(scan_en),
            .gated_clk  (stage_clk)
          );

          always @(posedge stage_clk) begin
            value <= next_value;
          end
        end else begin : enabled
          always @(posedge clk) begin
            if (|hit | move) begin
              value <= next_value;
            end
          end
        end
      end
    end
  endgenerate

  // entry: track [13:8], last flag [7], row [6:0]
  wire [6:0]  row_at_capture = slot_field[F_ENTRY].slot[stage(CAPTURE)].value[6:0];
  wire [6:0]  row_at_lookup_a = slot_field[F_ENTRY].slot[stage(LOOKUP_A - 1)].value[6:0];
  wire [6:0]  row_at_lookup_b = slot_field[F_ENTRY].slot[stage(LOOKUP_B - 1)].value[6:0];
  wire [12:0] charge_at_merge = slot_field[F_CHARGE].slot[stage(MERGE)].value;
  wire [13:0] entry_at_write = slot_field[F_ENTRY].slot[stage(WRITE_BACK)].value;
  wire [13:7] entry_at_done = slot_field[F_ENTRY].slot[stage(DONE)].value[13:7];

  assign write_data[F_ENTRY * PORTS] = {34'b0, issue_track, issue_entry[62], issue_entry[55:49]};
  assign write_data[F_CHARGE * PORTS] = {35'b0, issue_entry[12:0]};
  assign write_enable[F_CHARGE * PORTS] = at[0];
  assign write_enable[F_ENTRY * PORTS] = at[0];
  assign write_data[F_POSITION * PORTS] = {12'b0, issue_entry[48:13]};
  assign write_enable[F_POSITION * PORTS] = at[0];

  // track store read
  reg         read_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  assign engine_read_valid = read_valid;
  assign engine_read_track = slot_field[F_ENTRY].slot[0].value[13:8];

  // capture of the stored track
  wire [7:0]  distance_next = {1'b0, row_at_capture} - {1'b0, engine_state[126:120]};

  assign write_data[F_DISTANCE * PORTS] = {40'b0, distance_next};
  assign write_enable[F_DISTANCE * PORTS] = at[CAPTURE];
  assign write_data[F_FIRST * PORTS] = {47'b0, engine_state[128]};
  assign write_enable[F_FIRST * PORTS] = at[CAPTURE];
  assign write_data[F_COUNTS * PORTS] = {12'b0, engine_state[189:170], engine_state[145:130]};
  assign write_enable[F_COUNTS * PORTS] = at[CAPTURE];
  assign write_data[F_CHI * PORTS] = {24'b0, engine_state[169:146]};
  assign write_enable[F_CHI * PORTS] = at[CAPTURE];
  assign write_data[F_C * PORTS] = {24'b0, engine_state[71:48]};
  assign write_enable[F_C * PORTS] = at[CAPTURE];
  assign write_data[F_T * PORTS] = {24'b0, engine_state[119:96]};
  assign write_enable[F_T * PORTS] = at[CAPTURE];
  assign write_data[F_PTT * PORTS] = {24'b0, engine_cov[215:192]};
  assign write_enable[F_PTT * PORTS] = at[CAPTURE];

  wire [67:0] unused_state = {engine_state[255:190], engine_state[129], engine_state[127]};
  wire [6:0]  unused_entry = {issue_entry[63], issue_entry[61:56]};
  wire [39:0] unused_cov = engine_cov[255:216];

  reg  [23:0] state_y;
  reg  [23:0] state_s;
  reg  [23:0] state_z;
  reg  [23:0] cov_yy;
  reg  [23:0] cov_ys;
  reg  [23:0] cov_yc;
  reg  [23:0] cov_ss;
  reg  [23:0] cov_sc;
  reg  [23:0] cov_cc;
  reg  [23:0] cov_zz;
  reg  [23:0] cov_zt;
  wire        capture_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (at[CAPTURE]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always @(posedge capture_clk) begin
    state_y <= engine_state[23:0];
    state_s <= engine_state[47:24];
    state_z <= engine_state[95:72];
    cov_yy <= engine_cov[23:0];
    cov_ys <= engine_cov[47:24];
    cov_yc <= engine_cov[71:48];
    cov_ss <= engine_cov[95:72];
    cov_sc <= engine_cov[119:96];
    cov_cc <= engine_cov[143:120];
    cov_zz <= engine_cov[167:144];
    cov_zt <= engine_cov[191:168];
  end

  // row distance, its square and its magnitude
  wire [7:0]  distance_4 = slot_field[F_DISTANCE].slot[stage(4)].value;
  wire [7:0]  distance_5 = slot_field[F_DISTANCE].slot[stage(5)].value;
  wire [7:0]  distance_6 = slot_field[F_DISTANCE].slot[stage(6)].value;
  wire [7:0]  distance_7 = slot_field[F_DISTANCE].slot[stage(7)].value;
  wire [15:0] square_full = $signed(distance_4) * $signed(distance_4);
  wire [7:0]  magnitude_full = distance_4[7] ? -distance_4 : distance_4;

  assign write_data[F_SQUARE * PORTS] = {34'b0, square_full[13:0]};
  assign write_enable[F_SQUARE * PORTS] = at[4];
  assign write_data[F_MAGNITUDE * PORTS] = {41'b0, magnitude_full[6:0]};
  assign write_enable[F_MAGNITUDE * PORTS] = at[4];

  wire [1:0]  unused_square = square_full[15:14];
  wire        unused_magnitude = magnitude_full[7];

  wire [13:0] square_7 = slot_field[F_SQUARE].slot[stage(7)].value;
  wire [6:0]  magnitude_noise = slot_field[F_MAGNITUDE].slot[stage(NOISE_SUM)].value;

  // narrow scalers by the row distance, in cycles 4 to 6; the operands are registered in the
  // cycle before, so that the multipliers start from flip-flops
  wire [23:0] c_5 = slot_field[F_C].slot[stage(5)].value;
  wire [23:0] t_4 = slot_field[F_T].slot[stage(4)].value;
  wire [6:0]  magnitude_5 = slot_field[F_MAGNITUDE].slot[stage(5)].value;

  wire [23:0] scaler_x_next [0:3];
  wire [7:0]  scaler_k_next [0:3];

  assign scaler_x_next[0] = at[CAPTURE] ? engine_cov[119:96] : at[4] ? cov_ys : c_5;
  assign scaler_k_next[0] = at[CAPTURE] ? distance_next : at[4] ? distance_4 : distance_5;
  assign scaler_x_next[1] = at[CAPTURE] ? engine_cov[143:120] : at[4] ? cov_ss : q_c;
  assign scaler_k_next[1] = at[CAPTURE] ? distance_next : at[4] ? distance_4 : {1'b0, magnitude_5};
  assign scaler_x_next[2] = at[CAPTURE] ? engine_cov[191:168] : state_s;
  assign scaler_k_next[2] = at[CAPTURE] ? distance_next : distance_4;
  assign scaler_x_next[3] = at[CAPTURE] ? engine_cov[215:192] : t_4;
  assign scaler_k_next[3] = at[CAPTURE] ? distance_next : distance_4;

  generate
    for (k = 0; k < 4; k = k + 1) begin : distance_scaler
      reg  [23:0] x;
      reg  [7:0]  distance;
      reg  signed [31:0] product;
      wire operand_clk;
      wire scaler_clk;

      clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (at[CAPTURE] | at[4] | (k < 2 && at[5])),
        .test_enable(scan_en),
        .gated_clk  (operand_clk)
      );

      always @(posedge operand_clk) begin
        x <= scaler_x_next[k];
        distance <= scaler_k_next[k];
      end

      clock_gate u_gate (
        .clk        (clk),
        .enable     (at[4] | at[5] | (k < 2 && at[6])),
        .test_enable(scan_en),
        .gated_clk  (scaler_clk)
      );

      always @(posedge scaler_clk) begin
        product <= $signed(x) * $signed(distance);
      end
    end
  endgenerate

  // wide scalers by the square or the distance, in cycles 5, 7 and 8, and w * a for the noise;
  // operands registered in the cycle before as above
  wire [14:0] square_wide_7 = {1'b0, square_7};
  wire [14:0] square_wide_next = {1'b0, square_full[13:0]};
  wire [14:0] distance_wide_6 = {{7{distance_6[7]}}, distance_6};
  wire [14:0] distance_wide_7 = {{7{distance_7[7]}}, distance_7};
  wire [23:0] a_ys_next;
  wire [23:0] a_yc_next;
  wire [23:0] a_sc_next;
  wire [23:0] a_zt_next;
  wire [23:0] noise_w_next;
  reg  [23:0] a_ys;

  wire [23:0] wide_x_next [0:3];
  wire [14:0] wide_k_next [0:3];

  assign wide_x_next[0] = at[4] ? slot_field[F_C].slot[stage(4)].value : a_ys_next;
  assign wide_k_next[0] = at[4] ? square_wide_next : distance_wide_7;
  assign wide_x_next[1] = at[4] ? cov_yc : a_yc_next;
  assign wide_k_next[1] = at[4] ? square_wide_next : distance_wide_7;
  assign wide_x_next[2] = at[4] ? cov_sc : at[6] ? a_sc_next : a_yc_next;
  assign wide_k_next[2] = at[4] ? square_wide_next : at[6] ? distance_wide_6 : square_wide_7;
  assign wide_x_next[3] = at[4] ? cov_cc : at[6] ? a_zt_next : noise_w_next;
  assign wide_k_next[3] = at[4] ? square_wide_next : at[6] ? distance_wide_6 : {8'b0, magnitude_noise};

  generate
    for (k = 0; k < 4; k = k + 1) begin : square_scaler
      reg  [23:0] x;
      reg  [14:0] factor;
      reg  signed [38:0] product;
      wire operand_clk;
      wire scaler_clk;

      clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (at[4] | (k < 3 && at[7]) | (k >= 2 && at[6]) | (k == 3 && at[NOISE_SUM])),
        .test_enable(scan_en),
        .gated_clk  (operand_clk)
      );

      always @(posedge operand_clk) begin
        x <= wide_x_next[k];
        factor <= wide_k_next[k];
      end

      clock_gate u_gate (
        .clk        (clk),
        .enable     (at[5] | (k < 3 && at[8]) | (k >= 2 && at[7]) | (k == 3 && at[NOISE_SCALE])),
        .test_enable(scan_en),
        .gated_clk  (scaler_clk)
      );

      always @(posedge scaler_clk) begin
        product <= $signed(x) * $signed(factor);
      end
    end
  endgenerate

  // covariance prediction, first step
  reg  [23:0] n_sc6;
  reg  [23:0] n_sc4;
  reg  [23:0] n_cc4;
  reg  [23:0] n_zt6;
  reg  [23:0] n_tt6;
  wire        first_round_clk;

  clock_gate u_first_round_gate (
    .clk        (clk),
    .enable     (at[5]),
    .test_enable(scan_en),
    .gated_clk  (first_round_clk)
  );

  always @(posedge first_round_clk) begin
    n_sc6 <= narrow(48'(distance_scaler[0].product), 6);
    n_sc4 <= narrow(48'(distance_scaler[0].product), 4);
    n_cc4 <= narrow(48'(distance_scaler[1].product), 4);
    n_zt6 <= narrow(48'(distance_scaler[2].product), 6);
    n_tt6 <= narrow(48'(distance_scaler[3].product), 6);
  end

  reg  [23:0] n_ys6;
  reg  [23:0] n_ss6;
  reg  [23:0] n_yc11;
  reg  [23:0] n_sc11;
  reg  [23:0] n_cc11;
  reg  [23:0] a_ss;
  reg  [23:0] a_zz;
  wire        second_round_clk;

  clock_gate u_second_round_gate (
    .clk        (clk),
    .enable     (at[6]),
    .test_enable(scan_en),
    .gated_clk  (second_round_clk)
  );

  always @(posedge second_round_clk) begin
    n_ys6 <= narrow(48'(distance_scaler[0].product), 6);
    n_ss6 <= narrow(48'(distance_scaler[1].product), 6);
    n_yc11 <= narrow(48'(square_scaler[1].product), 11);
    n_sc11 <= narrow(48'(square_scaler[2].product), 11);
    n_cc11 <= narrow(48'(square_scaler[3].product), 11);
    a_ss <= saturate(wide(cov_ss) + wide(n_sc4));
    a_zz <= saturate(wide(cov_zz) + wide(n_zt6));
  end

  assign a_sc_next = saturate(wide(cov_sc) + wide(n_cc4));
  assign a_zt_next = saturate(wide(cov_zt) + wide(n_tt6));
  assign write_data[F_PSC * PORTS] = {24'b0, a_sc_next};
  assign write_enable[F_PSC * PORTS] = at[6];
  assign write_data[F_PZT * PORTS] = {24'b0, a_zt_next};
  assign write_enable[F_PZT * PORTS] = at[6];

  reg  [23:0] a_yy;
  wire        first_sum_clk;

  clock_gate u_first_sum_gate (
    .clk        (clk),
    .enable     (at[7]),
    .test_enable(scan_en),
    .gated_clk  (first_sum_clk)
  );

  assign a_ys_next = saturate(wide(cov_ys) + wide(n_ss6) + wide(n_sc11));
  assign a_yc_next = saturate(wide(cov_yc) + wide(n_sc6) + wide(n_cc11));

  always @(posedge first_sum_clk) begin
    a_yy <= saturate(wide(cov_yy) + wide(n_ys6) + wide(n_yc11));
    a_ys <= a_ys_next;
  end

  assign write_data[F_PYC * PORTS] = {24'b0, a_yc_next};
  assign write_enable[F_PYC * PORTS] = at[7];

  // state prediction; the rounded narrow terms here never leave 24 bits
  wire [23:0] y_predicted = saturate(wide(state_y) + round_shift(48'(distance_scaler[2].product), 11) + round_shift(48'(square_scaler[0].product), 20));
  wire [23:0] z_predicted = saturate(wide(state_z) + round_shift(48'(distance_scaler[3].product), 11));
  wire [23:0] s_predicted = saturate(wide(state_s) + round_shift(48'(distance_scaler[0].product), 8));

  assign write_data[F_Y * PORTS] = {24'b0, y_predicted};
  assign write_enable[F_Y * PORTS] = at[6];
  assign write_data[F_Z * PORTS] = {24'b0, z_predicted};
  assign write_enable[F_Z * PORTS] = at[6];
  assign write_data[F_S * PORTS] = {24'b0, s_predicted};
  assign write_enable[F_S * PORTS] = at[7];

  // curvature noise
  assign write_data[F_PCC * PORTS] = {24'b0, saturate(wide(cov_cc) + wide(narrow(48'(distance_scaler[1].product), 0)))};
  assign write_enable[F_PCC * PORTS] = at[7];

  // covariance prediction, second step
  reg  [23:0] n_sc4_second;
  reg  [23:0] n_zt6_second;
  wire        third_round_clk;

  clock_gate u_third_round_gate (
    .clk        (clk),
    .enable     (at[8]),
    .test_enable(scan_en),
    .gated_clk  (third_round_clk)
  );

  always @(posedge third_round_clk) begin
    n_sc4_second <= narrow(48'(square_scaler[2].product), 4);
    n_zt6_second <= narrow(48'(square_scaler[3].product), 6);
  end

  assign write_data[F_PSS * PORTS] = {24'b0, saturate(wide(a_ss) + wide(n_sc4_second))};
  assign write_enable[F_PSS * PORTS] = at[9];
  assign write_data[F_PZZ * PORTS] = {24'b0, saturate(wide(a_zz) + wide(n_zt6_second))};
  assign write_enable[F_PZZ * PORTS] = at[9];

  reg  [23:0] n_ys6_second;
  reg  [23:0] n_yc4_second;
  reg  [23:0] n_yc11_second;
  wire        fourth_round_clk;

  clock_gate u_fourth_round_gate (
    .clk        (clk),
    .enable     (at[9]),
    .test_enable(scan_en),
    .gated_clk  (fourth_round_clk)
  );

  always @(posedge fourth_round_clk) begin
    n_ys6_second <= narrow(48'(square_scaler[0].product), 6);
    n_yc4_second <= narrow(48'(square_scaler[1].product), 4);
    n_yc11_second <= narrow(48'(square_scaler[2].product), 11);
  end

  assign write_data[F_PYY * PORTS] = {24'b0, saturate(wide(a_yy) + wide(n_ys6_second) + wide(n_yc11_second))};
  assign write_enable[F_PYY * PORTS] = at[10];
  assign write_data[F_PYS * PORTS] = {24'b0, saturate(wide(a_ys) + wide(n_yc4_second))};
  assign write_enable[F_PYS * PORTS] = at[10];

  // innovation variances
  wire [23:0] yy_11 = slot_field[F_PYY].slot[stage(RECIP_IN - 1)].value;
  wire [23:0] zz_11 = slot_field[F_PZZ].slot[stage(RECIP_IN - 1)].value;

  assign write_data[F_INNOVATION * PORTS] = {saturate(wide(zz_11) + wide(r_z)), saturate(wide(yy_11) + wide(r_y))};
  assign write_enable[F_INNOVATION * PORTS] = at[RECIP_IN - 1];

  wire [47:0] innovation_in = slot_field[F_INNOVATION].slot[stage(RECIP_IN)].value;

  reciprocal_unit u_recip_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (at[RECIP_IN]),
    .s        (innovation_in[23:0]),
    .out_valid(recip_y_valid),
    .recip    (recip_y)
  );

  reciprocal_unit u_recip_z (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (at[RECIP_IN]),
    .s        (innovation_in[47:24]),
    .out_valid(recip_z_valid),
    .recip    (recip_z)
  );

  assign write_data[F_INVERSE * PORTS] = {recip_z, recip_y};
  assign write_enable[F_INVERSE * PORTS] = at[RECIP_OUT];

  // slope and z noise: w in the cycle q leaves its lane, then w * a
  reg  [23:0] n_w;
  wire        noise_round_clk;

  assign noise_w_next = saturate(wide(lane_result[product_lane(P_Q)]) + wide(q_s0));

  clock_gate u_noise_round_gate (
    .clk        (clk),
    .enable     (at[NOISE_SCALE + 1]),
    .test_enable(scan_en),
    .gated_clk  (noise_round_clk)
  );

  always @(posedge noise_round_clk) begin
    n_w <= narrow(48'(square_scaler[3].product), 0);
  end

  wire [23:0] ss_noise = slot_field[F_PSS].slot[stage(NOISE_ADD)].value;
  wire [23:0] tt_noise = slot_field[F_PTT].slot[stage(NOISE_ADD)].value;

  assign write_data[F_PSS * PORTS + 1] = {24'b0, saturate(wide(ss_noise) + wide(n_w))};
  assign write_enable[F_PSS * PORTS + 1] = at[NOISE_ADD];
  assign write_data[F_PTT * PORTS + 1] = {24'b0, saturate(wide(tt_noise) + wide(n_w))};
  assign write_enable[F_PTT * PORTS + 1] = at[NOISE_ADD];

  // map coordinates: lookup A from the measured position, lookup B from the predicted one;
  // the map registers are sampled once for both
  reg  [79:0] map_cfg;
  wire        map_cfg_clk;

  clock_gate u_map_cfg_gate (
    .clk        (clk),
    .enable     (at[LOOKUP_A - 3]),
    .test_enable(scan_en),
    .gated_clk  (map_cfg_clk)
  );

  always @(posedge map_cfg_clk) begin
    map_cfg <= {zmap_scale, zmap_min, ymap_scale, ymap_min};
  end

  wire [35:0] position_a = slot_field[F_POSITION].slot[stage(LOOKUP_A - 3)].value;
  wire [23:0] y_b = slot_field[F_Y].slot[stage(LOOKUP_B - 3)].value;
  wire [23:0] z_b = slot_field[F_Z].slot[stage(LOOKUP_B - 3)].value;
  wire        select_a = at[LOOKUP_A - 3];
  wire [23:0] coordinate_y = select_a ? {{6{position_a[35]}}, position_a[35:18]} : y_b;
  wire [23:0] coordinate_z = select_a ? {{6{position_a[17]}}, position_a[17:0]} : z_b;
  wire [23:0] minimum_y = select_a ? ymap_min : map_cfg[23:0];
  wire [23:0] minimum_z = select_a ? zmap_min : map_cfg[63:40];

  reg  signed [24:0] offset_y;
  reg  signed [24:0] offset_z;
  reg  signed [41:16] scaled_y;
  reg  signed [41:16] scaled_z;
  wire signed [41:0] scaled_y_full = offset_y * $signed({1'b0, map_cfg[39:24]});
  wire signed [41:0] scaled_z_full = offset_z * $signed({1'b0, map_cfg[79:64]});
  wire [31:0] unused_scaled = {scaled_z_full[15:0], scaled_y_full[15:0]};
  wire        offset_clk;
  wire        scaled_clk;

  clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (at[LOOKUP_A - 3] | at[LOOKUP_B - 3]),
    .test_enable(scan_en),
    .gated_clk  (offset_clk)
  );

  always @(posedge offset_clk) begin
    offset_y <= $signed({coordinate_y[23], coordinate_y}) - $signed({minimum_y[23], minimum_y});
    offset_z <= $signed({coordinate_z[23], coordinate_z}) - $signed({minimum_z[23], minimum_z});
  end

  clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (at[LOOKUP_A - 2] | at[LOOKUP_B - 2]),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  always @(posedge scaled_clk) begin
    scaled_y <= scaled_y_full[41:16];
    scaled_z <= scaled_z_full[41:16];
  end

  reg         lookup_out_valid;
  reg  [11:0] lookup_r;
  reg  [11:0] lookup_y;
  reg  [10:0] lookup_z;
  wire        lookup_clk;
  wire [6:0]  lookup_row = at[LOOKUP_A - 1] ? row_at_lookup_a : row_at_lookup_b;
  wire [11:0] lookup_z_wide = clamp_coordinate(scaled_z, 12'd1791);
  wire        unused_lookup_z = lookup_z_wide[11];

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (at[LOOKUP_A - 1] | at[LOOKUP_B - 1]),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    lookup_r <= lookup_row >= 7'd120 ? 12'd3839 : {lookup_row, 5'b0};
    lookup_y <= clamp_coordinate(scaled_y, 12'd3839);
    lookup_z <= lookup_z_wide[10:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_out_valid <= 1'b0;
    end else begin
      lookup_out_valid <= at[LOOKUP_A - 1] | at[LOOKUP_B - 1];
    end
  end

  assign lookup_valid = lookup_out_valid;
  assign lookup_u_r = lookup_r;
  assign lookup_u_y = lookup_y;
  assign lookup_u_z = lookup_z;

  // corrections: yA and zA from lookup A, the measurement from lookup B, each against the prediction
  wire        correct_a = at[RETURN_A];
  wire [35:0] position_a_return = slot_field[F_POSITION].slot[stage(RETURN_A)].value;
  wire [35:0] position_b_return = slot_field[F_POSITION].slot[stage(RETURN_B)].value;
  wire [35:0] position_return = correct_a ? position_a_return : position_b_return;
  wire [23:0] y_return = correct_a ? slot_field[F_Y].slot[stage(RETURN_A)].value : slot_field[F_Y].slot[stage(RETURN_B)].value;
  wire [23:0] z_return = correct_a ? slot_field[F_Z].slot[stage(RETURN_A)].value : slot_field[F_Z].slot[stage(RETURN_B)].value;
  wire [23:0] s_return = correct_a ? slot_field[F_S].slot[stage(RETURN_A)].value : slot_field[F_S].slot[stage(RETURN_B)].value;
  wire [23:0] t_return = correct_a ? slot_field[F_T].slot[stage(RETURN_A)].value : slot_field[F_T].slot[stage(RETURN_B)].value;
  wire signed [4:0] radial_high = displacement[9:5];
  wire signed [5:0] radial_low = {1'b0, displacement[4:0]};
  wire signed [9:0] shift_y = displacement[19:10];
  wire signed [9:0] shift_z = displacement[29:20];

  // s' * dx is taken as two products by the halves of dx, so that the multiply after the map
  // return stays short; the halves are added with the rounding in the next cycle
  reg  signed [28:0] radial_high_y;
  reg  signed [28:0] radial_high_z;
  reg  signed [29:0] radial_low_y;
  reg  signed [29:0] radial_low_z;
  reg  signed [25:0] residual_base_y;
  reg  signed [25:0] residual_base_z;
  wire        correction_clk;

  clock_gate u_correction_gate (
    .clk        (clk),
    .enable     (at[RETURN_A] | at[RETURN_B]),
    .test_enable(scan_en),
    .gated_clk  (correction_clk)
  );

  always @(posedge correction_clk) begin
    radial_high_y <= $signed(s_return) * radial_high;
    radial_high_z <= $signed(t_return) * radial_high;
    radial_low_y <= $signed(s_return) * radial_low;
    radial_low_z <= $signed(t_return) * radial_low;
    residual_base_y <= $signed({{8{position_return[35]}}, position_return[35:18]}) - $signed({{2{y_return[23]}}, y_return}) - $signed({{16{shift_y[9]}}, shift_y});
    residual_base_z <= $signed({{8{position_return[17]}}, position_return[17:0]}) - $signed({{2{z_return[23]}}, z_return}) - $signed({{16{shift_z[9]}}, shift_z});
  end

  // the integer part joins the sum above bit 21, so one shift rounds the product and adds it
  wire signed [47:0] residual_sum_y = (48'(residual_base_y) <<< 21) + (48'(radial_high_y) <<< 5) + 48'(radial_low_y) + 48'sd1048576;
  wire signed [47:0] residual_sum_z = (48'(residual_base_z) <<< 21) + (48'(radial_high_z) <<< 5) + 48'(radial_low_z) + 48'sd1048576;
  wire [23:0] residual_y = saturate(residual_sum_y >>> 21);
  wire [23:0] residual_z = saturate(residual_sum_z >>> 21);

  assign write_data[F_GATE_RESIDUAL * PORTS] = {residual_z, residual_y};
  assign write_enable[F_GATE_RESIDUAL * PORTS] = at[RETURN_A + 1];

  wire [47:0] gate_residual_b = slot_field[F_GATE_RESIDUAL].slot[stage(RETURN_B + 1)].value;
  wire        first_b = slot_field[F_FIRST].slot[stage(RETURN_B + 1)].value;

  assign write_data[F_RESIDUAL_Y * PORTS] = {24'b0, first_b ? gate_residual_b[23:0] : residual_y};
  assign write_enable[F_RESIDUAL_Y * PORTS] = at[RETURN_B + 1];
  assign write_data[F_RESIDUAL_Z * PORTS] = {24'b0, first_b ? gate_residual_b[47:24] : residual_z};
  assign write_enable[F_RESIDUAL_Z * PORTS] = at[RETURN_B + 1];

  // lane results held for later products and for the gate
  generate
    for (field = F_M; field <= F_GZ; field = field + 1) begin : held_results
      assign write_data[field * PORTS] = {24'b0, lane_result[product_lane(held_product(field))]};
      assign write_enable[field * PORTS] = at[result_cycle(held_product(field))];
    end
  endgenerate

  wire [23:0] handed [0:HANDOVERS-1];

  generate
    for (k = 0; k < HANDOVERS; k = k + 1) begin : handovers
      localparam integer CONSUMER = handover_consumer(k);
      localparam integer FIELD = handover_field(k);
      localparam integer PRODUCER = held_product(FIELD);

      if (mux_cycle(CONSUMER) == result_cycle(PRODUCER)) begin : direct
        assign handed[k] = lane_result[product_lane(PRODUCER)];
      end else begin : held
        assign handed[k] = slot_field[FIELD].slot[stage(mux_cycle(CONSUMER))].value;
      end
    end
  endgenerate

  // inverse variances, from the reciprocal units in the cycle they leave them
  wire [23:0] inverse_y [0:PRODUCTS-1];
  wire [23:0] inverse_z [0:PRODUCTS-1];

  generate
    for (k = 0; k < PRODUCTS; k = k + 1) begin : inverses
      if (k != P_KY && k != P_KS && k != P_KC && k != P_KZ && k != P_KT && k != P_CY && k != P_CZ) begin : none
        assign inverse_y[k] = 24'd0;
        assign inverse_z[k] = 24'd0;
      end else if (mux_cycle(k) == RECIP_OUT) begin : direct
        assign inverse_y[k] = recip_y;
        assign inverse_z[k] = recip_z;
      end else begin : held
        assign inverse_y[k] = slot_field[F_INVERSE].slot[stage(mux_cycle(k))].value[23:0];
        assign inverse_z[k] = slot_field[F_INVERSE].slot[stage(mux_cycle(k))].value[47:24];
      end
    end
  endgenerate

  // lane operands in the mux cycle of each product
  wire [23:0] operand_a [0:PRODUCTS-1];
  wire [23:0] operand_b [0:PRODUCTS-1];
  wire [23:0] operand_c [0:PRODUCTS-1];

  wire [47:0] innovation_h = slot_field[F_INNOVATION].slot[stage(mux_cycle(P_HY))].value;
  wire [23:0] gate_residual_y = slot_field[F_GATE_RESIDUAL].slot[stage(mux_cycle(P_GY))].value[23:0];
  wire [23:0] gate_residual_z = slot_field[F_GATE_RESIDUAL].slot[stage(mux_cycle(P_GZ))].value[47:24];
  wire [23:0] residual_uy = slot_field[F_RESIDUAL_Y].slot[stage(mux_cycle(P_UY))].value;
  wire [23:0] residual_uz = slot_field[F_RESIDUAL_Z].slot[stage(mux_cycle(P_UZ))].value;

  // m and q
  assign operand_a[P_M] = slot_field[F_C].slot[stage(mux_cycle(P_M))].value;
  assign operand_b[P_M] = slot_field[F_C].slot[stage(mux_cycle(P_M))].value;
  assign operand_c[P_M] = 24'd0;
  assign operand_a[P_Q] = handed[0];
  assign operand_b[P_Q] = q_ms;
  assign operand_c[P_Q] = 24'd0;

  // gate
  assign operand_a[P_HY] = gate;
  assign operand_b[P_HY] = innovation_h[23:0];
  assign operand_c[P_HY] = 24'd0;
  assign operand_a[P_HZ] = gate;
  assign operand_b[P_HZ] = innovation_h[47:24];
  assign operand_c[P_HZ] = 24'd0;
  assign operand_a[P_GY] = gate_residual_y;
  assign operand_b[P_GY] = gate_residual_y;
  assign operand_c[P_GY] = 24'd0;
  assign operand_a[P_GZ] = gate_residual_z;
  assign operand_b[P_GZ] = gate_residual_z;
  assign operand_c[P_GZ] = 24'd0;

  // gains
  assign operand_a[P_KY] = slot_field[F_PYY].slot[stage(mux_cycle(P_KY))].value;
  assign operand_b[P_KY] = inverse_y[P_KY];
  assign operand_c[P_KY] = 24'd0;
  assign operand_a[P_KS] = slot_field[F_PYS].slot[stage(mux_cycle(P_KS))].value;
  assign operand_b[P_KS] = inverse_y[P_KS];
  assign operand_c[P_KS] = 24'd0;
  assign operand_a[P_KC] = slot_field[F_PYC].slot[stage(mux_cycle(P_KC))].value;
  assign operand_b[P_KC] = inverse_y[P_KC];
  assign operand_c[P_KC] = 24'd0;
  assign operand_a[P_KZ] = slot_field[F_PZZ].slot[stage(mux_cycle(P_KZ))].value;
  assign operand_b[P_KZ] = inverse_z[P_KZ];
  assign operand_c[P_KZ] = 24'd0;
  assign operand_a[P_KT] = slot_field[F_PZT].slot[stage(mux_cycle(P_KT))].value;
  assign operand_b[P_KT] = inverse_z[P_KT];
  assign operand_c[P_KT] = 24'd0;

  // state update
  assign operand_a[P_YU] = handed[1];
  assign operand_b[P_YU] = slot_field[F_RESIDUAL_Y].slot[stage(mux_cycle(P_YU))].value;
  assign operand_c[P_YU] = slot_field[F_Y].slot[stage(mux_cycle(P_YU))].value;
  assign operand_a[P_SU] = handed[5];
  assign operand_b[P_SU] = slot_field[F_RESIDUAL_Y].slot[stage(mux_cycle(P_SU))].value;
  assign operand_c[P_SU] = slot_field[F_S].slot[stage(mux_cycle(P_SU))].value;
  assign operand_a[P_CU] = handed[8];
  assign operand_b[P_CU] = slot_field[F_RESIDUAL_Y].slot[stage(mux_cycle(P_CU))].value;
  assign operand_c[P_CU] = slot_field[F_C].slot[stage(mux_cycle(P_CU))].value;
  assign operand_a[P_ZU] = handed[10];
  assign operand_b[P_ZU] = slot_field[F_RESIDUAL_Z].slot[stage(mux_cycle(P_ZU))].value;
  assign operand_c[P_ZU] = slot_field[F_Z].slot[stage(mux_cycle(P_ZU))].value;
  assign operand_a[P_TU] = handed[13];
  assign operand_b[P_TU] = slot_field[F_RESIDUAL_Z].slot[stage(mux_cycle(P_TU))].value;
  assign operand_c[P_TU] = slot_field[F_T].slot[stage(mux_cycle(P_TU))].value;

  // covariance update
  assign operand_a[P_YY] = handed[2];
  assign operand_b[P_YY] = slot_field[F_PYY].slot[stage(mux_cycle(P_YY))].value;
  assign operand_c[P_YY] = slot_field[F_PYY].slot[stage(mux_cycle(P_YY))].value;
  assign operand_a[P_YS] = handed[3];
  assign operand_b[P_YS] = slot_field[F_PYS].slot[stage(mux_cycle(P_YS))].value;
  assign operand_c[P_YS] = slot_field[F_PYS].slot[stage(mux_cycle(P_YS))].value;
  assign operand_a[P_YC] = handed[4];
  assign operand_b[P_YC] = slot_field[F_PYC].slot[stage(mux_cycle(P_YC))].value;
  assign operand_c[P_YC] = slot_field[F_PYC].slot[stage(mux_cycle(P_YC))].value;
  assign operand_a[P_SS] = handed[6];
  assign operand_b[P_SS] = slot_field[F_PYS].slot[stage(mux_cycle(P_SS))].value;
  assign operand_c[P_SS] = slot_field[F_PSS].slot[stage(mux_cycle(P_SS))].value;
  assign operand_a[P_SC] = handed[7];
  assign operand_b[P_SC] = slot_field[F_PYC].slot[stage(mux_cycle(P_SC))].value;
  assign operand_c[P_SC] = slot_field[F_PSC].slot[stage(mux_cycle(P_SC))].value;
  assign operand_a[P_CC] = handed[9];
  assign operand_b[P_CC] = slot_field[F_PYC].slot[stage(mux_cycle(P_CC))].value;
  assign operand_c[P_CC] = slot_field[F_PCC].slot[stage(mux_cycle(P_CC))].value;
  assign operand_a[P_ZZ] = handed[11];
  assign operand_b[P_ZZ] = slot_field[F_PZZ].slot[stage(mux_cycle(P_ZZ))].value;
  assign operand_c[P_ZZ] = slot_field[F_PZZ].slot[stage(mux_cycle(P_ZZ))].value;
  assign operand_a[P_ZT] = handed[12];
  assign operand_b[P_ZT] = slot_field[F_PZT].slot[stage(mux_cycle(P_ZT))].value;
  assign operand_c[P_ZT] = slot_field[F_PZT].slot[stage(mux_cycle(P_ZT))].value;
  assign operand_a[P_TT] = handed[14];
  assign operand_b[P_TT] = slot_field[F_PZT].slot[stage(mux_cycle(P_TT))].value;
  assign operand_c[P_TT] = slot_field[F_PTT].slot[stage(mux_cycle(P_TT))].value;

  // chi-square
  assign operand_a[P_UY] = residual_uy;
  assign operand_b[P_UY] = residual_uy;
  assign operand_c[P_UY] = 24'd0;
  assign operand_a[P_CY] = handed[15];
  assign operand_b[P_CY] = inverse_y[P_CY];
  assign operand_c[P_CY] = 24'd0;
  assign operand_a[P_UZ] = residual_uz;
  assign operand_b[P_UZ] = residual_uz;
  assign operand_c[P_UZ] = 24'd0;
  assign operand_a[P_CZ] = handed[16];
  assign operand_b[P_CZ] = inverse_z[P_CZ];
  assign operand_c[P_CZ] = 24'd0;

  // lanes: the operands are registered here, so that a lane's multiplier starts from flip-flops
  wire [PRODUCTS-1:0] claim;

  generate
    for (k = 0; k < PRODUCTS; k = k + 1) begin : claims
      assign claim[k] = at[mux_cycle(k)];
    end
  endgenerate

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      localparam [PRODUCTS-1:0] OWNED = lane_products(lane);

      wire [PRODUCTS-1:0] lane_claims = claim & OWNED;
      reg  [23:0] a_next;
      reg  [23:0] b_next;
      reg  [23:0] c_next;
      reg  [4:0]  n_next;
      reg         subtract_next;
      reg  [23:0] a;
      reg  [23:0] b;
      reg  [23:0] c;
      reg  [4:0]  n;
      reg         subtract;
      reg         in_valid;
      wire        operand_clk;
      integer     product;

      always @(*) begin
        a_next = 24'd0;
        b_next = 24'd0;
        c_next = 24'd0;
        n_next = 5'd0;
        subtract_next = 1'b0;
        for (product = 0; product < PRODUCTS; product = product + 1) begin
          if (lane_claims[product]) begin
            a_next = a_next | operand_a[product];
            b_next = b_next | operand_b[product];
            c_next = c_next | operand_c[product];
            n_next = n_next | product_shift(product);
            subtract_next = subtract_next | product_subtract(product);
          end
        end
      end

      clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (|lane_claims),
        .test_enable(scan_en),
        .gated_clk  (operand_clk)
      );

      always @(posedge operand_clk) begin
        a <= a_next;
        b <= b_next;
        c <= c_next;
        n <= n_next;
        subtract <= subtract_next;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          in_valid <= 1'b0;
        end else begin
          in_valid <= |lane_claims;
        end
      end

      multiply_lane u_lane (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .a        (a),
        .b        (b),
        .addend   (c),
        .shift    (n),
        .subtract (subtract),
        .out_valid(lane_out_valid[lane]),
        .result   (lane_result[lane])
      );

      // one product at most in each lane and cycle
      always @(posedge clk) begin
        if (rst_n) begin
          assert ((lane_claims & (lane_claims - 1'b1)) == {PRODUCTS{1'b0}});
        end
      end
    end
  endgenerate

  // gate decision, in the cycle the last of gy, gz, hy and hz leaves its lane
  wire [23:0] gate_term [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : gate_terms
      localparam integer FIELD = k == 0 ? F_GY : k == 1 ? F_GZ : k == 2 ? F_HY : F_HZ;

      if (result_cycle(held_product(FIELD)) == DECIDE) begin : direct
        assign gate_term[k] = lane_result[product_lane(held_product(FIELD))];
      end else begin : held
        assign gate_term[k] = slot_field[FIELD].slot[stage(DECIDE)].value;
      end
    end
  endgenerate

  wire        first_gate = slot_field[F_FIRST].slot[stage(DECIDE)].value;
  wire        over_y = $signed(gate_term[0]) > $signed(gate_term[2]);
  wire        over_z = $signed(gate_term[1]) > $signed(gate_term[3]);

  assign write_data[F_OUTLIER * PORTS] = {47'b0, !first_gate && (over_y || over_z)};
  assign write_enable[F_OUTLIER * PORTS] = at[DECIDE];

  // a lane result replaces the predicted value in its slot, and only for an update that passed
  // the gate; the schedule reads every predicted value before its update lands
  wire [DONE:0] kept;

  generate
    for (k = 0; k <= DONE; k = k + 1) begin : keeps
      if (k > DECIDE && k <= MERGE) begin : after_gate
        assign kept[k] = at[k] && !slot_field[F_OUTLIER].slot[stage(k)].value;
      end else begin : before_gate
        assign kept[k] = 1'b0;
      end
    end
  endgenerate

  assign write_data[F_Y * PORTS + 1] = {24'b0, lane_result[product_lane(P_YU)]};
  assign write_enable[F_Y * PORTS + 1] = kept[result_cycle(P_YU)];
  assign write_data[F_S * PORTS + 1] = {24'b0, lane_result[product_lane(P_SU)]};
  assign write_enable[F_S * PORTS + 1] = kept[result_cycle(P_SU)];
  assign write_data[F_C * PORTS + 1] = {24'b0, lane_result[product_lane(P_CU)]};
  assign write_enable[F_C * PORTS + 1] = kept[result_cycle(P_CU)];
  assign write_data[F_Z * PORTS + 1] = {24'b0, lane_result[product_lane(P_ZU)]};
  assign write_enable[F_Z * PORTS + 1] = kept[result_cycle(P_ZU)];
  assign write_data[F_T * PORTS + 1] = {24'b0, lane_result[product_lane(P_TU)]};
  assign write_enable[F_T * PORTS + 1] = kept[result_cycle(P_TU)];
  assign write_data[F_PYY * PORTS + 1] = {24'b0, lane_result[product_lane(P_YY)]};
  assign write_enable[F_PYY * PORTS + 1] = kept[result_cycle(P_YY)];
  assign write_data[F_PYS * PORTS + 1] = {24'b0, lane_result[product_lane(P_YS)]};
  assign write_enable[F_PYS * PORTS + 1] = kept[result_cycle(P_YS)];
  assign write_data[F_PYC * PORTS + 1] = {24'b0, lane_result[product_lane(P_YC)]};
  assign write_enable[F_PYC * PORTS + 1] = kept[result_cycle(P_YC)];
  assign write_data[F_PSS * PORTS + 2] = {24'b0, lane_result[product_lane(P_SS)]};
  assign write_enable[F_PSS * PORTS + 2] = kept[result_cycle(P_SS)];
  assign write_data[F_PSC * PORTS + 1] = {24'b0, lane_result[product_lane(P_SC)]};
  assign write_enable[F_PSC * PORTS + 1] = kept[result_cycle(P_SC)];
  assign write_data[F_PCC * PORTS + 1] = {24'b0, lane_result[product_lane(P_CC)]};
  assign write_enable[F_PCC * PORTS + 1] = kept[result_cycle(P_CC)];
  assign write_data[F_PZZ * PORTS + 1] = {24'b0, lane_result[product_lane(P_ZZ)]};
  assign write_enable[F_PZZ * PORTS + 1] = kept[result_cycle(P_ZZ)];
  assign write_data[F_PZT * PORTS + 1] = {24'b0, lane_result[product_lane(P_ZT)]};
  assign write_enable[F_PZT * PORTS + 1] = kept[result_cycle(P_ZT)];
  assign write_data[F_PTT * PORTS + 2] = {24'b0, lane_result[product_lane(P_TT)]};
  assign write_enable[F_PTT * PORTS + 2] = kept[result_cycle(P_TT)];

  // chi-square sum, saturating; cy and cz are never negative, so adding them one at a time
  // saturates as their sum does
  wire [23:0] chi_y_now = slot_field[F_CHI].slot[stage(CHI_Y)].value;
  wire [23:0] cy_now = lane_result[product_lane(P_CY)];
  wire [23:0] cz_now = lane_result[product_lane(P_CZ)];
  wire [23:0] cz_with_y = CHI_Z == CHI_Y ? cz_now : 24'd0;
  wire [25:0] chi_y_total = {2'b0, chi_y_now} + {{2{cy_now[23]}}, cy_now} + {{2{cz_with_y[23]}}, cz_with_y};

  assign write_data[F_CHI * PORTS + 1] = {24'b0, chi_y_total[25:24] != 2'b00 ? 24'hffffff : chi_y_total[23:0]};
  assign write_enable[F_CHI * PORTS + 1] = kept[CHI_Y];

  generate
    if (CHI_Z != CHI_Y) begin : chi_z_apart
      wire [23:0] chi_z_now = slot_field[F_CHI].slot[stage(CHI_Z)].value;
      wire [25:0] chi_z_total = {2'b0, chi_z_now} + {{2{cz_now[23]}}, cz_now};

      assign write_data[F_CHI * PORTS + 2] = {24'b0, chi_z_total[25:24] != 2'b00 ? 24'hffffff : chi_z_total[23:0]};
      assign write_enable[F_CHI * PORTS + 2] = kept[CHI_Z];
    end
  endgenerate

  // counts, saturating
  wire [35:0] counts_now = slot_field[F_COUNTS].slot[stage(MERGE)].value;
  wire        outlier_now = slot_field[F_OUTLIER].slot[stage(MERGE)].value;
  wire [7:0]  used_now = counts_now[7:0];
  wire [7:0]  outliers_now = counts_now[15:8];
  wire [19:0] charge_now = counts_now[35:16];
  wire [20:0] charge_total = {1'b0, charge_now} + {8'b0, charge_at_merge};
  wire [7:0]  used_next = outlier_now || used_now == 8'hff ? used_now : used_now + 8'd1;
  wire [7:0]  outliers_next = !outlier_now || outliers_now == 8'hff ? outliers_now : outliers_now + 8'd1;
  wire [19:0] charge_next = outlier_now ? charge_now : charge_total[20] ? 20'hfffff : charge_total[19:0];

  assign write_data[F_COUNTS * PORTS + 1] = {12'b0, charge_next, outliers_next, used_next};
  assign write_enable[F_COUNTS * PORTS + 1] = at[MERGE];

  // unused write ports
  generate
    for (field = 0; field < FIELDS; field = field + 1) begin : idle_ports
      for (port = 0; port < PORTS; port = port + 1) begin : port_tie
        if (field_write(field, port) < 0) begin : tie
          assign write_data[field * PORTS + port] = 48'd0;
          assign write_enable[field * PORTS + port] = 1'b0;
        end
      end
    end
  endgenerate

  // write-back and completion
  reg         write_valid;
  reg         complete_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      write_valid <= at[WRITE_BACK - 1];
      complete_valid <= at[DONE - 1];
    end
  end

  wire [23:0] y_out = slot_field[F_Y].slot[stage(WRITE_BACK)].value;
  wire [23:0] s_out = slot_field[F_S].slot[stage(WRITE_BACK)].value;
  wire [23:0] c_out = slot_field[F_C].slot[stage(WRITE_BACK)].value;
  wire [23:0] z_out = slot_field[F_Z].slot[stage(WRITE_BACK)].value;
  wire [23:0] t_out = slot_field[F_T].slot[stage(WRITE_BACK)].value;
  wire [35:0] counts_out = slot_field[F_COUNTS].slot[stage(WRITE_BACK)].value;
  wire [23:0] chi_out = slot_field[F_CHI].slot[stage(WRITE_BACK)].value;

  assign engine_write_valid = write_valid;
  assign engine_write_track = entry_at_write[13:8];
  assign engine_write_state = {66'b0, counts_out[35:16], chi_out, counts_out[15:8], counts_out[7:0], entry_at_write[7], 1'b0, 1'b0, entry_at_write[6:0], t_out, z_out, c_out, s_out, y_out};
  assign engine_write_cov = {40'b0,
                             slot_field[F_PTT].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PZT].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PZZ].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PCC].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PSC].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PSS].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PYC].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PYS].slot[stage(WRITE_BACK)].value,
                             slot_field[F_PYY].slot[stage(WRITE_BACK)].value};

  assign done_valid = complete_valid;
  assign done_track = entry_at_done[13:8];
  assign done_complete = entry_at_done[7];

  // loop length of every update, against the issue order
  reg  [7:0]  loop_clock;
  reg  [7:0]  issue_time [0:7];
  reg  [5:0]  issue_tag [0:7];
  reg  [2:0]  issue_head;
  reg  [2:0]  issue_tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      loop_clock <= 8'd0;
      issue_head <= 3'd0;
      issue_tail <= 3'd0;
    end else begin
      loop_clock <= loop_clock + 8'd1;
      if (issue_valid) begin
        issue_time[issue_tail] <= loop_clock;
        issue_tag[issue_tail] <= issue_track;
        issue_tail <= issue_tail + 3'd1;
      end
      if (done_valid) begin
        assert (done_track == issue_tag[issue_head]);
        assert (8'(loop_clock - issue_time[issue_head]) <= 8'(LOOP_BOUND));
        issue_head <= issue_head + 3'd1;
      end
    end
  end

  // interface timing
  wire [DONE:1] off_interval;

  generate
    for (k = 1; k <= DONE; k = k + 1) begin : spacing
      assign off_interval[k] = k % II != 0;
    end
  endgenerate

  wire [LANES-1:0] lane_expected;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_checks
      localparam [PRODUCTS-1:0] OWNED = lane_products(lane);
      wire [PRODUCTS-1:0] leaving;

      for (k = 0; k < PRODUCTS; k = k + 1) begin : products
        assign leaving[k] = OWNED[k] && at[result_cycle(k)];
      end

      assign lane_expected[lane] = |leaving;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!issue_valid || (issued & off_interval) == {DONE{1'b0}});
      assert (!(read_valid && write_valid));
      assert (displacement_valid == (at[RETURN_A] || at[RETURN_B]));
      assert (recip_y_valid == at[RECIP_OUT] && recip_z_valid == at[RECIP_OUT]);
      assert (lane_out_valid == lane_expected);
    end
  end

endmodule
