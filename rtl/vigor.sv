// ------------------------------------------------------------------
// vigor.sv  Vigor-SAI top: lanes, pose, deskew, crossbar, banks
// ------------------------------------------------------------------

module vigor
  import vigor_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [19:0] lane_data0,
  input  logic [19:0] lane_data1,
  input  logic [19:0] lane_data2,
  input  logic [19:0] lane_data3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  input  logic [63:0] gyro_data,
  input  logic        gyro_valid,
  output logic        gyro_ready,

  output logic [63:0] image_data,
  output logic        image_valid,
  input  logic        image_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int SLOTS = LANES * PHOTON_SLOTS;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic core_reset_n;
  logic register_clock;

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  vigor_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (register_clock)
  );

  // The top's chains 8 and 9 are stitched after synthesis
  assign scan_out[9:8] = 2'b00;

  // ----------------------------------------------------------------
  // Lane partitions
  // ----------------------------------------------------------------

  logic [3:0]                          row_avail;
  logic [3:0]                          row_first;
  logic [3:0]                          row_good;
  logic [3:0]                          row_cut;
  logic [3:0]                          row_ready;
  logic [3:0]                          row_release;
  logic [3:0]                          row_discard;
  logic [3:0]                          lane_open;
  logic [3:0]                          lane_busy;
  logic [3:0][7:0]                     lane_code_errors;
  logic [3:0][7:0]                     lane_overflows;
  logic [SLOTS-1:0]                    photon_valid;
  logic [SLOTS-1:0]                    photon_ready;
  logic [SLOTS*PHOTON_WIDTH-1:0]       photon_data;

  logic                                pose_load;
  logic [15:0]                         pose_a;
  logic [15:0]                         pose_b;
  logic [15:0]                         pose_tx;
  logic [15:0]                         pose_ty;

  vigor_lane u_lane0 (
    .lane_clk           (lane_clk0),
    .lane_data          (lane_data0),
    .lane_rst_n         (lane_rst_n0),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .row_avail          (row_avail[0]),
    .row_first          (row_first[0]),
    .row_good           (row_good[0]),
    .row_cut            (row_cut[0]),
    .row_ready          (row_ready[0]),
    .row_release        (row_release[0]),
    .row_discard        (row_discard[0]),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .photon_valid       (photon_valid[0*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_ready       (photon_ready[0*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_data        (photon_data[0*PHOTON_SLOTS*PHOTON_WIDTH +: PHOTON_SLOTS*PHOTON_WIDTH]),
    .status_open        (lane_open[0]),
    .status_busy        (lane_busy[0]),
    .status_code_errors (lane_code_errors[0]),
    .status_overflows   (lane_overflows[0]),
    .lane_index         (2'd0)
  );

  vigor_lane u_lane1 (
    .lane_clk           (lane_clk1),
    .lane_data          (lane_data1),
    .lane_rst_n         (lane_rst_n1),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .row_avail          (row_avail[1]),
    .row_first          (row_first[1]),
    .row_good           (row_good[1]),
    .row_cut            (row_cut[1]),
    .row_ready          (row_ready[1]),
    .row_release        (row_release[1]),
    .row_discard        (row_discard[1]),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .photon_valid       (photon_valid[1*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_ready       (photon_ready[1*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_data        (photon_data[1*PHOTON_SLOTS*PHOTON_WIDTH +: PHOTON_SLOTS*PHOTON_WIDTH]),
    .status_open        (lane_open[1]),
    .status_busy        (lane_busy[1]),
    .status_code_errors (lane_code_errors[1]),
    .status_overflows   (lane_overflows[1]),
    .lane_index         (2'd1)
  );

  vigor_lane u_lane2 (
    .lane_clk           (lane_clk2),
    .lane_data          (lane_data2),
    .lane_rst_n         (lane_rst_n2),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .row_avail          (row_avail[2]),
    .row_first          (row_first[2]),
    .row_good           (row_good[2]),
    .row_cut            (row_cut[2]),
    .row_ready          (row_ready[2]),
    .row_release        (row_release[2]),
    .row_discard        (row_discard[2]),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .photon_valid       (photon_valid[2*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_ready       (photon_ready[2*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_data        (photon_data[2*PHOTON_SLOTS*PHOTON_WIDTH +: PHOTON_SLOTS*PHOTON_WIDTH]),
    .status_open        (lane_open[2]),
    .status_busy        (lane_busy[2]),
    .status_code_errors (lane_code_errors[2]),
    .status_overflows   (lane_overflows[2]),
    .lane_index         (2'd2)
  );

  vigor_lane u_lane3 (
    .lane_clk           (lane_clk3),
    .lane_data          (lane_data3),
    .lane_rst_n         (lane_rst_n3),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .row_avail          (row_avail[3]),
    .row_first          (row_first[3]),
    .row_good           (row_good[3]),
    .row_cut            (row_cut[3]),
    .row_ready          (row_ready[3]),
    .row_release        (row_release[3]),
    .row_discard        (row_discard[3]),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .photon_valid       (photon_valid[3*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_ready       (photon_ready[3*PHOTON_SLOTS +: PHOTON_SLOTS]),
    .photon_data        (photon_data[3*PHOTON_SLOTS*PHOTON_WIDTH +: PHOTON_SLOTS*PHOTON_WIDTH]),
    .status_open        (lane_open[3]),
    .status_busy        (lane_busy[3]),
    .status_code_errors (lane_code_errors[3]),
    .status_overflows   (lane_overflows[3]),
    .lane_index         (2'd3)
  );

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;

  logic        ctrl_enable;
  logic        gyro_enable;
  logic [2:0]  weight_shift;
  logic        readout_command;
  logic        restart;
  logic [15:0] frames;
  logic [15:0] gain_rot;
  logic [15:0] gain_tx;
  logic [15:0] gain_ty;
  logic [15:0] theta_offset;
  logic [15:0] tx_offset;
  logic [15:0] ty_offset;

  logic [15:0] pose_angle;
  logic [15:0] pose_tx_reg;
  logic [15:0] pose_ty_reg;
  logic        pose_valid;
  logic        pose_request;
  logic        pose_done;

  logic        frame_start;
  logic        frame_end;
  logic        frame_block;
  logic        running;
  logic        count_done;
  logic        count_dropped;
  logic        count_truncated;
  logic [2:0]  count_bad_rows;
  logic [4:0]  drop_causes;
  logic [3:0]  drop_first_seen;
  logic [5:0]  count_taps_off;
  logic        count_images;
  logic        clear_accumulators;
  logic [15:0] frame_count;
  logic        readout_pending;
  logic        readout_active;
  logic        status_clearing;

  vigor_reg_bridge u_reg_bridge (
    .reg_clk      (register_clock),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  vigor_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .ctrl_enable       (ctrl_enable),
    .gyro_enable       (gyro_enable),
    .weight_shift      (weight_shift),
    .readout_command   (readout_command),
    .restart           (restart),
    .frames            (frames),
    .gain_rot          (gain_rot),
    .gain_tx           (gain_tx),
    .gain_ty           (gain_ty),
    .theta_offset      (theta_offset),
    .tx_offset         (tx_offset),
    .ty_offset         (ty_offset),
    .pose_angle        (pose_angle),
    .pose_tx_reg       (pose_tx_reg),
    .pose_ty_reg       (pose_ty_reg),
    .frame_count       (frame_count),
    .status_clearing   (status_clearing),
    .pose_valid        (pose_valid),
    .readout_pending   (readout_pending),
    .readout_active    (readout_active),
    .running           (running),
    .lane_open         (lane_open),
    .count_images      (count_images),
    .count_done        (count_done),
    .count_dropped     (count_dropped),
    .count_truncated   (count_truncated),
    .count_bad_rows    (count_bad_rows),
    .count_taps_off    (count_taps_off),
    .drop_causes       (drop_causes),
    .drop_first_seen   (drop_first_seen),
    .lane_code_errors0 (lane_code_errors[0]),
    .lane_code_errors1 (lane_code_errors[1]),
    .lane_code_errors2 (lane_code_errors[2]),
    .lane_code_errors3 (lane_code_errors[3]),
    .lane_overflows0   (lane_overflows[0]),
    .lane_overflows1   (lane_overflows[1]),
    .lane_overflows2   (lane_overflows[2]),
    .lane_overflows3   (lane_overflows[3])
  );

  // ----------------------------------------------------------------
  // Pose and deskew
  // ----------------------------------------------------------------

  vigor_pose u_pose (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .gyro_data          (gyro_data),
    .gyro_valid         (gyro_valid),
    .gyro_ready         (gyro_ready),
    .pose_request       (pose_request),
    .pose_done          (pose_done),
    .pose_valid         (pose_valid),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .pose_angle         (pose_angle),
    .pose_tx_reg        (pose_tx_reg),
    .pose_ty_reg        (pose_ty_reg),
    .gain_rot           (gain_rot),
    .gain_tx            (gain_tx),
    .gain_ty            (gain_ty),
    .theta_offset       (theta_offset),
    .tx_offset          (tx_offset),
    .ty_offset          (ty_offset),
    .gyro_enable        (gyro_enable),
    .clear_accumulators (clear_accumulators | restart)
  );

  vigor_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .row_avail       (row_avail),
    .row_first       (row_first),
    .row_good        (row_good),
    .row_cut         (row_cut),
    .row_ready       (row_ready),
    .lane_busy       (lane_busy),
    .row_release     (row_release),
    .row_discard     (row_discard),
    .pose_request    (pose_request),
    .pose_done       (pose_done),
    .pose_valid      (pose_valid),
    .ctrl_enable     (ctrl_enable),
    .frame_block     (frame_block),
    .readout_busy    (readout_pending | readout_active),
    .clearing        (status_clearing),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .count_done      (count_done),
    .count_dropped   (count_dropped),
    .count_truncated (count_truncated),
    .count_bad_rows  (count_bad_rows),
    .drop_causes     (drop_causes),
    .drop_first_seen (drop_first_seen),
    .running         (running)
  );

  // ----------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------

  logic [15:0]       tap_valid;
  logic [15:0][8:0]  tap_word;
  logic [15:0][1:0]  tap_field;
  logic [15:0][8:0]  tap_weight;
  logic [15:0][2:0]  tap_shift;
  logic [15:0]       tap_credit;
  logic              crossbar_empty;

  vigor_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .weight_shift   (weight_shift),
    .photon_valid   (photon_valid),
    .photon_ready   (photon_ready),
    .photon_data    (photon_data),
    .tap_valid      (tap_valid),
    .tap_word       (tap_word),
    .tap_field      (tap_field),
    .tap_weight     (tap_weight),
    .tap_shift      (tap_shift),
    .tap_credit     (tap_credit),
    .count_taps_off (count_taps_off),
    .empty          (crossbar_empty)
  );

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

  // Each bank column (one x[1:0]) returns its data on one bus that runs
  // through the bank rows in the order 0, 2, 1, 3 of bank[3:2], so that the
  // two reads of one beat group never reach the readout in the same cycle
  logic [15:0]       op_valid;
  logic              op_read;
  logic [8:0]        op_word;
  logic [15:0][63:0] bank_return;
  logic [15:0]       bank_idle;

  vigor_bank u_bank0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[0]),
    .tap_word      (tap_word[0]),
    .tap_field     (tap_field[0]),
    .tap_weight    (tap_weight[0]),
    .tap_shift     (tap_shift[0]),
    .tap_credit    (tap_credit[0]),
    .op_valid      (op_valid[0]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (64'd0),
    .return_out    (bank_return[0]),
    .idle          (bank_idle[0])
  );

  vigor_bank u_bank1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[1]),
    .tap_word      (tap_word[1]),
    .tap_field     (tap_field[1]),
    .tap_weight    (tap_weight[1]),
    .tap_shift     (tap_shift[1]),
    .tap_credit    (tap_credit[1]),
    .op_valid      (op_valid[1]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (64'd0),
    .return_out    (bank_return[1]),
    .idle          (bank_idle[1])
  );

  vigor_bank u_bank2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[2]),
    .tap_word      (tap_word[2]),
    .tap_field     (tap_field[2]),
    .tap_weight    (tap_weight[2]),
    .tap_shift     (tap_shift[2]),
    .tap_credit    (tap_credit[2]),
    .op_valid      (op_valid[2]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (64'd0),
    .return_out    (bank_return[2]),
    .idle          (bank_idle[2])
  );

  vigor_bank u_bank3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[3]),
    .tap_word      (tap_word[3]),
    .tap_field     (tap_field[3]),
    .tap_weight    (tap_weight[3]),
    .tap_shift     (tap_shift[3]),
    .tap_credit    (tap_credit[3]),
    .op_valid      (op_valid[3]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (64'd0),
    .return_out    (bank_return[3]),
    .idle          (bank_idle[3])
  );

  vigor_bank u_bank4 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[4]),
    .tap_word      (tap_word[4]),
    .tap_field     (tap_field[4]),
    .tap_weight    (tap_weight[4]),
    .tap_shift     (tap_shift[4]),
    .tap_credit    (tap_credit[4]),
    .op_valid      (op_valid[4]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[8]),
    .return_out    (bank_return[4]),
    .idle          (bank_idle[4])
  );

  vigor_bank u_bank5 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[5]),
    .tap_word      (tap_word[5]),
    .tap_field     (tap_field[5]),
    .tap_weight    (tap_weight[5]),
    .tap_shift     (tap_shift[5]),
    .tap_credit    (tap_credit[5]),
    .op_valid      (op_valid[5]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[9]),
    .return_out    (bank_return[5]),
    .idle          (bank_idle[5])
  );

  vigor_bank u_bank6 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[6]),
    .tap_word      (tap_word[6]),
    .tap_field     (tap_field[6]),
    .tap_weight    (tap_weight[6]),
    .tap_shift     (tap_shift[6]),
    .tap_credit    (tap_credit[6]),
    .op_valid      (op_valid[6]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[10]),
    .return_out    (bank_return[6]),
    .idle          (bank_idle[6])
  );

  vigor_bank u_bank7 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[7]),
    .tap_word      (tap_word[7]),
    .tap_field     (tap_field[7]),
    .tap_weight    (tap_weight[7]),
    .tap_shift     (tap_shift[7]),
    .tap_credit    (tap_credit[7]),
    .op_valid      (op_valid[7]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[11]),
    .return_out    (bank_return[7]),
    .idle          (bank_idle[7])
  );

  vigor_bank u_bank8 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[8]),
    .tap_word      (tap_word[8]),
    .tap_field     (tap_field[8]),
    .tap_weight    (tap_weight[8]),
    .tap_shift     (tap_shift[8]),
    .tap_credit    (tap_credit[8]),
    .op_valid      (op_valid[8]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[0]),
    .return_out    (bank_return[8]),
    .idle          (bank_idle[8])
  );

  vigor_bank u_bank9 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[9]),
    .tap_word      (tap_word[9]),
    .tap_field     (tap_field[9]),
    .tap_weight    (tap_weight[9]),
    .tap_shift     (tap_shift[9]),
    .tap_credit    (tap_credit[9]),
    .op_valid      (op_valid[9]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[1]),
    .return_out    (bank_return[9]),
    .idle          (bank_idle[9])
  );

  vigor_bank u_bank10 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[10]),
    .tap_word      (tap_word[10]),
    .tap_field     (tap_field[10]),
    .tap_weight    (tap_weight[10]),
    .tap_shift     (tap_shift[10]),
    .tap_credit    (tap_credit[10]),
    .op_valid      (op_valid[10]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[2]),
    .return_out    (bank_return[10]),
    .idle          (bank_idle[10])
  );

  vigor_bank u_bank11 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[11]),
    .tap_word      (tap_word[11]),
    .tap_field     (tap_field[11]),
    .tap_weight    (tap_weight[11]),
    .tap_shift     (tap_shift[11]),
    .tap_credit    (tap_credit[11]),
    .op_valid      (op_valid[11]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[3]),
    .return_out    (bank_return[11]),
    .idle          (bank_idle[11])
  );

  vigor_bank u_bank12 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[12]),
    .tap_word      (tap_word[12]),
    .tap_field     (tap_field[12]),
    .tap_weight    (tap_weight[12]),
    .tap_shift     (tap_shift[12]),
    .tap_credit    (tap_credit[12]),
    .op_valid      (op_valid[12]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[4]),
    .return_out    (bank_return[12]),
    .idle          (bank_idle[12])
  );

  vigor_bank u_bank13 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[13]),
    .tap_word      (tap_word[13]),
    .tap_field     (tap_field[13]),
    .tap_weight    (tap_weight[13]),
    .tap_shift     (tap_shift[13]),
    .tap_credit    (tap_credit[13]),
    .op_valid      (op_valid[13]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[5]),
    .return_out    (bank_return[13]),
    .idle          (bank_idle[13])
  );

  vigor_bank u_bank14 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[14]),
    .tap_word      (tap_word[14]),
    .tap_field     (tap_field[14]),
    .tap_weight    (tap_weight[14]),
    .tap_shift     (tap_shift[14]),
    .tap_credit    (tap_credit[14]),
    .op_valid      (op_valid[14]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[6]),
    .return_out    (bank_return[14]),
    .idle          (bank_idle[14])
  );

  vigor_bank u_bank15 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid[15]),
    .tap_word      (tap_word[15]),
    .tap_field     (tap_field[15]),
    .tap_weight    (tap_weight[15]),
    .tap_shift     (tap_shift[15]),
    .tap_credit    (tap_credit[15]),
    .op_valid      (op_valid[15]),
    .op_read       (op_read),
    .op_word       (op_word),
    .return_enable (readout_active),
    .return_in     (bank_return[7]),
    .return_out    (bank_return[15]),
    .idle          (bank_idle[15])
  );

  // ----------------------------------------------------------------
  // Readout
  // ----------------------------------------------------------------

  logic pipeline_empty;

  assign pipeline_empty = crossbar_empty & (&bank_idle) & ~(|lane_busy)
                        & ~(|photon_valid) & ~(|row_release);

  vigor_readout u_readout (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .running            (running),
    .frames             (frames),
    .readout_command    (readout_command),
    .pipeline_empty     (pipeline_empty),
    .op_valid           (op_valid),
    .op_read            (op_read),
    .op_word            (op_word),
    .return_data        ({bank_return[15], bank_return[14], bank_return[13], bank_return[12]}),
    .image_data         (image_data),
    .image_valid        (image_valid),
    .image_ready        (image_ready),
    .frame_count        (frame_count),
    .readout_pending    (readout_pending),
    .readout_active     (readout_active),
    .status_clearing    (status_clearing),
    .frame_block        (frame_block),
    .count_images       (count_images),
    .clear_accumulators (clear_accumulators)
  );

endmodule
