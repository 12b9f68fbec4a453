module medora_trf #(
  parameter integer LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cluster_valid,
  input  wire [127:0] cluster_data,
  output wire         cluster_ready,
  output wire         track_valid,
  output wire [255:0] track_data,
  input  wire         track_ready,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  // scan stitching drives the chain outputs after placement
  assign scan_out = 16'd0;

  // clock and reset
  wire core_clk;
  wire unit_rst_n;

  clock_mux u_clock_mux (
    .func_clk   (clk),
    .test_clk   (scan_clk),
    .select_test(test_mode),
    .clk_out    (core_clk)
  );

  reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_in_n (rst_n),
    .rst_out_n(unit_rst_n)
  );

  // front end
  wire [479:0] cfg;
  wire         map_write_valid;
  wire         map_write_ready;
  wire [124:0] map_write_packet;
  wire         push_valid;
  wire         push_ready;
  wire [5:0]   push_track;
  wire         push_pair;
  wire [63:0]  push_first;
  wire [63:0]  push_second;
  wire         pop_valid;
  wire [5:0]   pop_track;
  wire         pop_pair;
  wire [7:0]   dropped_count;
  wire [5:0]   unknown_count;

  packet_unpacker u_packet_unpacker (
    .clk             (core_clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .cluster_valid   (cluster_valid),
    .cluster_data    (cluster_data),
    .cluster_ready   (cluster_ready),
    .cfg             (cfg),
    .map_write_valid (map_write_valid),
    .map_write_ready (map_write_ready),
    .map_write_packet(map_write_packet),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_track      (push_track),
    .push_pair       (push_pair),
    .push_first      (push_first),
    .push_second     (push_second),
    .pop_valid       (pop_valid),
    .pop_track       (pop_track),
    .pop_pair        (pop_pair),
    .dropped_count   (dropped_count),
    .unknown_count   (unknown_count)
  );

  // pending queue
  wire        read_parity;
  wire [63:0] ram0_data;
  wire [63:0] ram1_data;
  wire [63:0] head_cluster;
  wire [63:0] head_seed;

  pending_queue u_pending_queue (
    .clk         (core_clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_track  (push_track),
    .push_pair   (push_pair),
    .push_first  (push_first),
    .push_second (push_second),
    .pop_valid   (pop_valid),
    .pop_track   (pop_track),
    .pop_pair    (pop_pair),
    .read_parity (read_parity),
    .ram0_data   (ram0_data),
    .ram1_data   (ram1_data),
    .head_cluster(head_cluster),
    .head_seed   (head_seed)
  );

  // scheduler
  wire         issue_valid;
  wire [5:0]   issue_track;
  wire [63:0]  issue_entry;
  wire         done_valid;
  wire [5:0]   done_track;
  wire         done_complete;
  wire         seed_write_valid;
  wire         seed_write_ready;
  wire [5:0]   seed_write_track;
  wire [255:0] seed_write_state;
  wire [255:0] seed_write_cov;
  wire [63:0]  finished_tracks;
  wire         free_valid;
  wire [5:0]   free_track;

  refit_scheduler #(
    .LANES(LANES)
  ) u_refit_scheduler (
    .clk             (core_clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .head_cluster    (head_cluster),
    .head_seed       (head_seed),
    .pop_valid       (pop_valid),
    .pop_track       (pop_track),
    .pop_pair        (pop_pair),
    .read_parity     (read_parity),
    .ram0_data       (ram0_data),
    .ram1_data       (ram1_data),
    .issue_valid     (issue_valid),
    .issue_track     (issue_track),
    .issue_entry     (issue_entry),
    .done_valid      (done_valid),
    .done_track      (done_track),
    .done_complete   (done_complete),
    .seed_write_valid(seed_write_valid),
    .seed_write_ready(seed_write_ready),
    .seed_write_track(seed_write_track),
    .seed_write_state(seed_write_state),
    .seed_write_cov  (seed_write_cov),
    .finished_tracks (finished_tracks),
    .free_valid      (free_valid),
    .free_track      (free_track)
  );

  // kalman engine
  wire         engine_read_valid;
  wire [5:0]   engine_read_track;
  wire [255:0] engine_state;
  wire [255:0] engine_cov;
  wire         engine_write_valid;
  wire [5:0]   engine_write_track;
  wire [255:0] engine_write_state;
  wire [255:0] engine_write_cov;
  wire         lookup_valid;
  wire [11:0]  lookup_u_r;
  wire [11:0]  lookup_u_y;
  wire [10:0]  lookup_u_z;
  wire         displacement_valid;
  wire [29:0]  displacement;

  kalman_engine #(
    .LANES(LANES)
  ) u_kalman_engine (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_track       (issue_track),
    .issue_entry       (issue_entry),
    .cfg               (cfg),
    .engine_read_valid (engine_read_valid),
    .engine_read_track (engine_read_track),
    .engine_state      (engine_state),
    .engine_cov        (engine_cov),
    .engine_write_valid(engine_write_valid),
    .engine_write_track(engine_write_track),
    .engine_write_state(engine_write_state),
    .engine_write_cov  (engine_write_cov),
    .lookup_valid      (lookup_valid),
    .lookup_u_r        (lookup_u_r),
    .lookup_u_y        (lookup_u_y),
    .lookup_u_z        (lookup_u_z),
    .displacement_valid(displacement_valid),
    .displacement      (displacement),
    .done_valid        (done_valid),
    .done_track        (done_track),
    .done_complete     (done_complete)
  );

  // map
  wire         corner_valid;
  wire [239:0] corner_words;
  wire [2:0]   cell_parity;
  wire [7:0]   fraction_r;
  wire [7:0]   fraction_y;
  wire [7:0]   fraction_z;

  map_fetch u_map_fetch (
    .clk             (core_clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_u_r      (lookup_u_r),
    .lookup_u_y      (lookup_u_y),
    .lookup_u_z      (lookup_u_z),
    .map_write_valid (map_write_valid),
    .map_write_ready (map_write_ready),
    .map_write_packet(map_write_packet),
    .corner_valid    (corner_valid),
    .corner_words    (corner_words),
    .cell_parity     (cell_parity),
    .fraction_r      (fraction_r),
    .fraction_y      (fraction_y),
    .fraction_z      (fraction_z)
  );

  trilinear_interpolator u_trilinear_interpolator (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .corner_valid      (corner_valid),
    .corner_words      (corner_words),
    .cell_parity       (cell_parity),
    .fraction_r        (fraction_r),
    .fraction_y        (fraction_y),
    .fraction_z        (fraction_z),
    .displacement_valid(displacement_valid),
    .displacement      (displacement)
  );

  // track store
  wire         readout_valid;
  wire         readout_ready;
  wire [5:0]   readout_track;
  wire         readout_data_valid;
  wire [255:0] readout_state;
  wire [255:0] readout_cov;

  track_store u_track_store (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .engine_read_valid (engine_read_valid),
    .engine_read_track (engine_read_track),
    .engine_state      (engine_state),
    .engine_cov        (engine_cov),
    .engine_write_valid(engine_write_valid),
    .engine_write_track(engine_write_track),
    .engine_write_state(engine_write_state),
    .engine_write_cov  (engine_write_cov),
    .seed_write_valid  (seed_write_valid),
    .seed_write_ready  (seed_write_ready),
    .seed_write_track  (seed_write_track),
    .seed_write_state  (seed_write_state),
    .seed_write_cov    (seed_write_cov),
    .readout_valid     (readout_valid),
    .readout_ready     (readout_ready),
    .readout_track     (readout_track),
    .readout_data_valid(readout_data_valid),
    .readout_state     (readout_state),
    .readout_cov       (readout_cov)
  );

  // output
  track_output u_track_output (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .finished_tracks   (finished_tracks),
    .readout_valid     (readout_valid),
    .readout_ready     (readout_ready),
    .readout_track     (readout_track),
    .readout_data_valid(readout_data_valid),
    .readout_state     (readout_state),
    .readout_cov       (readout_cov),
    .dropped_count     (dropped_count),
    .unknown_count     (unknown_count),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .track_ready       (track_ready),
    .free_valid        (free_valid),
    .free_track        (free_track)
  );

endmodule
