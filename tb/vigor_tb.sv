// ------------------------------------------------------------------
// vigor_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vigor_tb;

  // ==================================================================
  // Sizes, addresses and limits
  // ==================================================================

  localparam int          LANES            = 4;
  localparam int          FRAMES_MAX       = 64;
  localparam int          FRAME_LINES      = FRAMES_MAX * 128;
  localparam int          IMAGE_BEATS      = 8192;
  localparam int          IMAGES_MAX       = 8;
  localparam int          STIM_WORDS       = 4096;
  localparam int          PLAN_ENTRIES     = 4096;
  localparam int          FRAME_SYMBOLS    = 1153;
  localparam int          REG_PERIOD_PS    = 62500;
  localparam int          CORE_START_PS    = 1700;
  localparam int          LANE_PERIOD_PS   = 40000;
  localparam int          CLEAR_CYCLES     = 512;
  localparam int          REPORTED_ERRORS  = 30;
  localparam int          PLAN_LEAD_PS     = 100000;
  localparam int          IMAGE_WAIT       = 60000;
  localparam int          GYRO_WAIT        = 20000;
  localparam longint      WATCHDOG_PS      = 64'd40_000_000_000;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CTRL        = 8'h01;
  localparam logic [7:0]  ADDR_FRAMES      = 8'h02;
  localparam logic [7:0]  ADDR_STATUS      = 8'h03;
  localparam logic [7:0]  ADDR_GAIN_ROT    = 8'h04;
  localparam logic [7:0]  ADDR_GAIN_TX     = 8'h05;
  localparam logic [7:0]  ADDR_GAIN_TY     = 8'h06;
  localparam logic [7:0]  ADDR_THETA       = 8'h07;
  localparam logic [7:0]  ADDR_TX_OFFSET   = 8'h08;
  localparam logic [7:0]  ADDR_TY_OFFSET   = 8'h09;
  localparam logic [7:0]  ADDR_POSE_ANGLE  = 8'h0A;
  localparam logic [7:0]  ADDR_POSE_TX     = 8'h0B;
  localparam logic [7:0]  ADDR_POSE_TY     = 8'h0C;
  localparam logic [7:0]  ADDR_FRAME_COUNT = 8'h0D;
  localparam logic [7:0]  ADDR_IMAGES      = 8'h10;
  localparam logic [7:0]  ADDR_DONE        = 8'h11;
  localparam logic [7:0]  ADDR_DROPPED     = 8'h12;
  localparam logic [7:0]  ADDR_TRUNCATED   = 8'h13;
  localparam logic [7:0]  ADDR_ROWS_BAD    = 8'h14;
  localparam logic [7:0]  ADDR_TAPS_OFF    = 8'h15;
  localparam logic [7:0]  ADDR_DROP_CAUSES = 8'h16;
  localparam logic [7:0]  ADDR_LANE_ERRORS = 8'h18;

  localparam logic [15:0] ID_VALUE         = 16'h5A02;
  localparam logic [15:0] CTRL_ENABLE      = 16'h0001;
  localparam logic [15:0] CTRL_GYRO_EN     = 16'h0002;
  localparam logic [15:0] CTRL_RW_MASK     = 16'h0073;
  localparam logic [15:0] CTRL_READOUT     = 16'h0100;
  localparam logic [15:0] CTRL_RESTART     = 16'h0200;
  localparam logic [15:0] STATUS_CLEARING  = 16'h0001;
  localparam logic [15:0] STATUS_POSE      = 16'h0002;
  localparam logic [15:0] STATUS_IDLE      = 16'h0F02;
  localparam logic [15:0] DROP_DISABLED    = 16'h0001;
  localparam logic [15:0] DROP_WINDOW      = 16'h0010;

  localparam logic [5:0]  RESET_CORE       = 6'b000001;
  localparam logic [5:0]  RESET_REG        = 6'b000010;
  localparam logic [5:0]  RESET_LANES      = 6'b111100;
  localparam int          CORE_RESET_PS    = 125000;
  localparam int          REG_RESET_PS     = 125000;
  localparam int          LANE_RESET_PS    = 80000;

  // Opening times after the last named reset rises, and the time that the
  // core reset takes to close the register port, in cycles of each clock
  localparam int          LANE_OPEN_LANE   = 7;
  localparam int          LANE_OPEN_CORE   = 4;
  localparam int          LANE_STATUS_CORE = 4;
  localparam int          REG_OPEN_REG     = 7;
  localparam int          REG_OPEN_CORE    = 4;
  localparam int          GYRO_OPEN_CORE   = 8;
  localparam int          ACK_CLOSE_REG    = 3;

  localparam int          LANE_PHASE_PS [LANES] = '{3100, 17700, 29300, 8900};

  // ==================================================================
  // Run control and reporting
  // ==================================================================

  string  test_name      = "";
  int     seed           = 1;
  int     errors         = 0;
  logic   armed          = 1'b0;
  real    core_period_ns = 7.8125;
  int     core_period_ps = 7812;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0d ps %s", now_ps(), message);
  endfunction

  // ==================================================================
  // Clocks
  // ==================================================================

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_period_ps = int'(core_period_ns * 1000.0);
    #(CORE_START_PS / 1000.0);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #13.1;
    forever begin
      #(REG_PERIOD_PS / 2000.0);
      reg_clk = !reg_clk;
    end
  end

  // Netlist runs give the flops' clock-to-output delay
  real clk_to_q_ns = 0.0;

  initial begin
    if ($value$plusargs("clk_to_q_ns=%f", clk_to_q_ns))
      ;
  end

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  logic             core_rst_n     = 1'b1;
  logic             reg_rst_n      = 1'b1;
  logic [LANES-1:0] lane_rst_cmd_n = '1;
  wire  [LANES-1:0] lane_fault_rst_n;
  wire  [LANES-1:0] lane_rst_n     = lane_rst_cmd_n & lane_fault_rst_n;
  longint           core_fall_ps   = 0;
  longint           core_rise_ps   = 0;

  always @(negedge core_rst_n)
    core_fall_ps = now_ps();

  always @(posedge core_rst_n)
    core_rise_ps = now_ps();

  // ==================================================================
  // Design under test
  // ==================================================================

  wire  [19:0] lane_data [LANES];
  wire  [LANES-1:0] lane_clk;
  logic [63:0] gyro_data   = 64'd0;
  logic        gyro_valid  = 1'b0;
  wire         gyro_ready;
  wire  [63:0] image_data;
  wire         image_valid;
  logic        image_ready = 1'b1;
  wire         reg_req;
  wire         reg_write;
  wire  [7:0]  reg_addr;
  wire  [15:0] reg_wdata;
  wire  [15:0] reg_rdata;
  wire         reg_ack;
  wire  [9:0]  scan_out;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [9:0]  scan_in     = 10'd0;

  // Test mode stops the lane and register clocks at their pins, and the
  // register controller then runs on core_clk
  wire         reg_clk_pin = reg_clk && !test_mode;
  wire         port_clk    = test_mode ? core_clk : reg_clk;

  vigor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk_pin),
    .reg_rst_n   (reg_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .gyro_data   (gyro_data),
    .gyro_valid  (gyro_valid),
    .gyro_ready  (gyro_ready),
    .image_data  (image_data),
    .image_valid (image_valid),
    .image_ready (image_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Case files
  // ==================================================================

  logic [255:0] frame_mem  [FRAME_LINES];
  logic [63:0]  stim_mem   [STIM_WORDS];
  logic [63:0]  expect_mem [IMAGES_MAX * IMAGE_BEATS];

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", name, "/"};
    if (!file_exists({folder, "stim.hex"})) begin
      fail({"missing ", folder, "stim.hex"});
      return;
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    if (file_exists({folder, "frames.hex"}))
      $readmemh({folder, "frames.hex"}, frame_mem);
    if (file_exists({folder, "expect.hex"}))
      $readmemh({folder, "expect.hex"}, expect_mem);
  endtask

  // ==================================================================
  // Lane transmitters
  // ==================================================================

  longint      plan_start [PLAN_ENTRIES];
  logic [63:0] plan_word  [PLAN_ENTRIES];
  int          plan_count        = 0;
  longint      plan_free_ps      = 0;
  int          frame_period      = FRAME_SYMBOLS;
  int          lane_ppm   [LANES];
  int          lane_skew  [LANES];
  int          lane_plan  [LANES];
  int          lane_fetch [LANES];
  int          lane_position [LANES];
  int          lane_sent  [LANES];
  int          lane_invalid_sent [LANES];
  wire  [LANES-1:0] lane_encoder_fault;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_ppm[k]  = 0;
      lane_skew[k] = 0;
    end
    for (int i = 0; i < PLAN_ENTRIES; i++) begin
      plan_start[i] = 0;
      plan_word[i]  = 64'd0;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane
    vigor_tb_lane #(
      .INDEX    (k),
      .PHASE_PS (LANE_PHASE_PS[k])
    ) u_lane (
      .ppm              (lane_ppm[k]),
      .skew             (lane_skew[k]),
      .plan_count       (plan_count),
      .plan_start_ps    (plan_start[lane_plan[k] % PLAN_ENTRIES]),
      .plan_command     (plan_word[lane_plan[k] % PLAN_ENTRIES]),
      .plan_index       (lane_plan[k]),
      .fetch_line       (lane_fetch[k]),
      .fetch_stripe     (frame_mem[lane_fetch[k] % FRAME_LINES][64 * k +: 64]),
      .test_mode        (test_mode),
      .core_clk         (core_clk),
      .lane_clk         (lane_clk[k]),
      .lane_data        (lane_data[k]),
      .fault_rst_n      (lane_fault_rst_n[k]),
      .position         (lane_position[k]),
      .sent             (lane_sent[k]),
      .code_errors_sent (lane_invalid_sent[k]),
      .encoder_fault    (lane_encoder_fault[k])
    );
  end

  function automatic longint symbol_ps();
    int slowest;
    slowest = LANE_PERIOD_PS;
    for (int k = 0; k < LANES; k++)
      if (lane_ppm[k] < 0 && LANE_PERIOD_PS + (-40 * lane_ppm[k] + 500) / 1000 > slowest)
        slowest = LANE_PERIOD_PS + (-40 * lane_ppm[k] + 500) / 1000;
    return longint'(slowest + 1) / 2;
  endfunction

  function automatic longint lane_period_max_ps();
    return 2 * symbol_ps();
  endfunction

  function automatic int skew_max();
    int largest;
    largest = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_skew[k] > largest)
        largest = lane_skew[k];
    return largest;
  endfunction

  // Frames start on a common schedule at the slowest lane's symbol rate, so
  // that a lane with a faster clock never runs ahead of the others.
  function automatic longint queue_frame(input logic [63:0] command);
    longint start;
    start = now_ps() + PLAN_LEAD_PS;
    if (plan_free_ps > start)
      start = plan_free_ps;
    if (plan_count >= PLAN_ENTRIES) begin
      fail("frame plan full");
      return start;
    end
    plan_start[plan_count] = start;
    plan_word[plan_count]  = command;
    plan_count             = plan_count + 1;
    plan_free_ps           = start + longint'(frame_period) * symbol_ps();
    return start;
  endfunction

  function automatic void queue_idle(input int periods);
    if (plan_free_ps < now_ps() + PLAN_LEAD_PS)
      plan_free_ps = now_ps() + PLAN_LEAD_PS;
    plan_free_ps = plan_free_ps + longint'(periods) * longint'(frame_period) * symbol_ps();
  endfunction

  function automatic logic lanes_done();
    for (int k = 0; k < LANES; k++)
      if (lane_sent[k] < plan_count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_lanes();
    longint deadline;
    deadline = plan_free_ps + longint'(skew_max() + 2 * FRAME_SYMBOLS) * symbol_ps() + 1_000_000;
    while (!lanes_done() && now_ps() < deadline)
      @(posedge core_clk);
    if (!lanes_done())
      fail("lanes did not send their queued frames in time");
  endtask

  task automatic drain();
    wait_lanes();
    #((2 * 9 * symbol_ps()) / 1000.0);
  endtask

  // ==================================================================
  // Register port
  // ==================================================================

  logic        reg_start       = 1'b0;
  logic        reg_start_write = 1'b0;
  logic [7:0]  reg_start_addr  = 8'd0;
  logic [15:0] reg_start_wdata = 16'd0;
  wire         reg_done;
  wire  [15:0] reg_done_rdata;
  wire         reg_ack_seen;
  longint      reg_request_ps;
  int          reg_errors;
  logic        reg_done_last   = 1'b0;
  logic        reg_abandon     = 1'b0;
  longint      reg_open_bound_ps;
  longint      ack_rise_ps     = -1;

  assign reg_open_bound_ps = longint'(REG_OPEN_REG) * REG_PERIOD_PS + REG_OPEN_CORE * core_period_ps;

  always @(posedge reg_ack)
    ack_rise_ps = now_ps();

  // In netlist runs the port changes one clock-to-output delay after its
  // clock edge. The master's clock follows the port's clock by that delay,
  // and the master sees the port through copies that change after its own
  // edge, as the RTL's registers change it. Its monitor then finds every
  // change of the port at one of its rising edges.
  logic        port_clk_late     = 1'b0;
  logic        master_ack_copy   = 1'b0;
  logic [15:0] master_rdata_copy = 16'd0;
  wire         master_clk;
  wire         master_ack;
  wire  [15:0] master_rdata;

  always @(port_clk)
    if (clk_to_q_ns > 0.0) begin
      #(clk_to_q_ns);
      port_clk_late = port_clk;
    end

  always @(reg_ack or reg_rdata) begin
    master_ack_copy   <= reg_ack;
    master_rdata_copy <= reg_rdata;
  end

  assign master_clk   = (clk_to_q_ns > 0.0) ? port_clk_late : port_clk;
  assign master_ack   = (clk_to_q_ns > 0.0) ? master_ack_copy : reg_ack;
  assign master_rdata = (clk_to_q_ns > 0.0) ? master_rdata_copy : reg_rdata;

  vigor_tb_regs u_regs (
    .reg_clk        (master_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .armed          (armed),
    .core_period_ps (core_period_ps),
    .open_ps        (reg_open_bound_ps),
    .close_ps       (longint'(ACK_CLOSE_REG) * REG_PERIOD_PS),
    .abandon        (reg_abandon),
    .start          (reg_start),
    .start_write    (reg_start_write),
    .start_addr     (reg_start_addr),
    .start_wdata    (reg_start_wdata),
    .done           (reg_done),
    .done_rdata     (reg_done_rdata),
    .ack_seen       (reg_ack_seen),
    .request_ps     (reg_request_ps),
    .errors         (reg_errors),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (master_rdata),
    .reg_ack        (master_ack)
  );

  task automatic reg_begin(input logic write, input logic [7:0] address, input logic [15:0] data);
    reg_done_last   = reg_done;
    reg_start_write = write;
    reg_start_addr  = address;
    reg_start_wdata = data;
    reg_start       = !reg_start;
  endtask

  task automatic reg_end(output logic [15:0] data);
    wait (reg_done != reg_done_last);
    data = reg_done_rdata;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    reg_begin(1'b1, address, data);
    reg_end(ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [15:0] data);
    reg_begin(1'b0, address, 16'd0);
    reg_end(data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string context_text);
    logic [15:0] data;
    reg_read_word(address, data);
    if (((data ^ expected) & mask) != 16'd0)
      fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h",
                     context_text, address, data, expected, mask));
  endtask

  // ==================================================================
  // Gyro port
  // ==================================================================

  logic gyro_take      = 1'b0;
  int   gyro_accepted  = 0;

  always @(negedge core_clk)
    gyro_take <= gyro_valid && gyro_ready;

  always @(posedge core_clk)
    if (gyro_take && core_rst_n)
      gyro_accepted = gyro_accepted + 1;

  // The gyro port is driven on falling edges, half a cycle away from the
  // edge that takes the sample, so the order of events at the rising edge
  // cannot decide what the block sees.
  task automatic gyro_begin(input logic [63:0] sample);
    @(negedge core_clk);
    gyro_valid <= 1'b1;
    gyro_data  <= sample;
  endtask

  // The sample moves at the rising edge after a falling edge that sees
  // gyro_ready high, the falling edge that raised gyro_valid included, and
  // gyro_valid drops at the next falling edge.
  task automatic gyro_end(input int limit);
    int   cycles;
    logic moving;
    cycles = 0;
    moving = gyro_ready && core_rst_n;
    while (!moving && cycles < limit) begin
      @(negedge core_clk);
      moving = gyro_ready && core_rst_n;
      cycles = cycles + 1;
    end
    if (!moving)
      fail($sformatf("gyro sample %016h not accepted within %0d cycles", gyro_data, limit));
    @(posedge core_clk);
    @(negedge core_clk);
    gyro_valid <= 1'b0;
    gyro_data  <= 64'd0;
  endtask

  task automatic gyro_send(input logic [63:0] sample);
    gyro_begin(sample);
    gyro_end(GYRO_WAIT);
  endtask

  // The pose unit works only on samples and on frame starts, so with neither
  // it is never busy and gyro_ready stays high
  task automatic gyro_ready_idle(input int cycles, input string context_text);
    int low;
    low = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (!gyro_ready)
        low = low + 1;
    end
    if (low != 0)
      fail($sformatf("%s: gyro_ready low in %0d of %0d cycles with no frame and no sample", context_text, low,
                     cycles));
  endtask

  // ==================================================================
  // Image port
  // ==================================================================

  logic [63:0] beats [$];
  int          backpressure     = 0;
  int          backpressure_low = 1;
  int          backpressure_step = 0;
  logic        image_take       = 1'b0;
  logic [63:0] image_take_data  = 64'd0;
  logic        beat_held        = 1'b0;
  logic [63:0] beat_held_data   = 64'd0;
  int          beats_total      = 0;
  longint      last_beat_ps     = 0;
  int          images_compared  = 0;
  int          images_matched   = 0;
  longint      beats_compared   = 0;

  always @(posedge core_clk) begin
    if (backpressure <= 0)
      image_ready <= 1'b1;
    else begin
      backpressure_step = (backpressure_step + 1) % backpressure;
      image_ready <= (backpressure_step >= backpressure_low);
    end
  end

  always @(negedge core_clk) begin
    if (armed && core_rst_n && beat_held && !(image_valid && image_data == beat_held_data))
      fail($sformatf("image beat %016h not held while image_ready was low (now valid %b data %016h)",
                     beat_held_data, image_valid, image_data));
    beat_held       = image_valid && !image_ready && core_rst_n;
    beat_held_data  = image_data;
    image_take      = image_valid && image_ready;
    image_take_data = image_data;
  end

  always @(posedge core_clk)
    if (armed && image_take && core_rst_n) begin
      beats.push_back(image_take_data);
      beats_total  = beats_total + 1;
      last_beat_ps = now_ps();
    end

  // Beats first to last - 1 of an image, and with waiting clear only those
  // already received
  task automatic check_beats(input int image, input int first, input int last, input logic waiting,
                             output int wrong, output int first_wrong);
    int          beat;
    int          idle;
    logic [63:0] got;
    logic [63:0] expected;
    int          x;
    int          y;

    beat        = first;
    idle        = 0;
    wrong       = 0;
    first_wrong = -1;
    while (beat < last) begin
      if (beats.size() == 0 && !waiting)
        return;
      if (beats.size() == 0) begin
        @(posedge core_clk);
        idle = idle + 1;
        if (idle > IMAGE_WAIT) begin
          fail($sformatf("image %0d: %0d of %0d beats received, none for %0d cycles after the last at %0d ps (image_valid %b)",
                         image, beat, last, IMAGE_WAIT, last_beat_ps, image_valid));
          wrong = wrong + 1;
          return;
        end
        continue;
      end
      idle     = 0;
      got      = beats.pop_front();
      expected = expect_mem[(image * IMAGE_BEATS + beat) % (IMAGES_MAX * IMAGE_BEATS)];
      for (int p = 0; p < 4; p++)
        if (got[16 * p +: 16] !== expected[16 * p +: 16]) begin
          x = (4 * beat) % 256 + p;
          y = beat / 64;
          wrong = wrong + 1;
          if (first_wrong < 0)
            first_wrong = beat;
          if (wrong <= 8)
            fail($sformatf("image %0d beat %0d pixel (%0d, %0d): expected %0d, got %0d",
                           image, beat, x, y, expected[16 * p +: 16], got[16 * p +: 16]));
        end
      beat           = beat + 1;
      beats_compared = beats_compared + 1;
    end
  endtask

  task automatic check_image(input int image);
    int wrong;
    int first_wrong;
    check_beats(image, 0, IMAGE_BEATS, 1'b1, wrong, first_wrong);
    images_compared = images_compared + 1;
    if (wrong > 0)
      fail($sformatf("image %0d: %0d of %0d pixels differ, first in beat %0d",
                     image, wrong, 4 * IMAGE_BEATS, first_wrong));
    else begin
      images_matched = images_matched + 1;
      $display("image %0d matches at %0d ps", image, now_ps());
    end
  endtask

  // An image that a core reset will cut short: its first beats, then at the
  // reset whatever else has arrived
  int partial_image = -1;
  int partial_next  = 0;

  task automatic check_partial(input int image, input int count);
    int wrong;
    int first_wrong;
    check_beats(image, 0, count, 1'b1, wrong, first_wrong);
    if (wrong > 0)
      fail($sformatf("image %0d: %0d pixels of its first %0d beats differ", image, wrong, count));
    partial_image = image;
    partial_next  = count;
  endtask

  task automatic check_partial_rest();
    int wrong;
    int first_wrong;
    int received;
    received = beats.size();
    if (received > IMAGE_BEATS - partial_next)
      fail($sformatf("image %0d: %0d beats after its first %0d", partial_image, received, partial_next));
    else begin
      check_beats(partial_image, partial_next, IMAGE_BEATS, 1'b0, wrong, first_wrong);
      if (wrong > 0)
        fail($sformatf("image %0d: %0d pixels differ in the %0d beats before the core reset",
                       partial_image, wrong, received));
      else
        $display("image %0d cut after %0d beats at %0d ps", partial_image, partial_next + received, now_ps());
    end
    beats.delete();
    partial_image = -1;
  endtask

  // ==================================================================
  // Core port monitor
  // ==================================================================

  always @(negedge core_clk)
    if (armed && !core_rst_n && now_ps() > core_fall_ps + 1000) begin
      if (gyro_ready)
        fail("gyro_ready high during core reset");
      if (image_valid)
        fail("image_valid high during core reset");
    end

  initial begin
    #(WATCHDOG_PS / 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0d us", test_name, WATCHDOG_PS / 1_000_000));
    finish_run();
  end

  // ==================================================================
  // Reset application
  // ==================================================================

  function automatic longint lane_open_ps();
    return LANE_OPEN_LANE * lane_period_max_ps() + (LANE_OPEN_CORE + LANE_STATUS_CORE) * core_period_ps;
  endfunction

  function automatic longint reg_open_ps();
    return reg_open_bound_ps;
  endfunction

  function automatic longint open_ps(input logic [5:0] mask);
    longint wait_ps;
    wait_ps = 0;
    if (mask[0] || mask[1])
      wait_ps = reg_open_ps();
    if ((mask[0] || mask[5:2] != 4'd0) && lane_open_ps() > wait_ps)
      wait_ps = lane_open_ps();
    return wait_ps;
  endfunction

  task automatic assert_resets(input logic [5:0] mask);
    if (mask[0])
      core_rst_n = 1'b0;
    if (mask[1])
      reg_rst_n = 1'b0;
    for (int k = 0; k < LANES; k++)
      if (mask[2 + k])
        lane_rst_cmd_n[k] = 1'b0;
  endtask

  task automatic release_resets(input logic [5:0] mask);
    if (mask[0])
      core_rst_n = 1'b1;
    if (mask[1])
      reg_rst_n = 1'b1;
    for (int k = 0; k < LANES; k++)
      if (mask[2 + k])
        lane_rst_cmd_n[k] = 1'b1;
  endtask

  task automatic apply_reset(input logic [5:0] mask, input longint length_ps);
    int accepted;
    assert_resets(mask);
    #(length_ps / 1000.0);
    release_resets(mask);
    accepted = gyro_accepted;
    #(open_ps(mask) / 1000.0);
    if (mask[0] && !gyro_ready && !gyro_valid && gyro_accepted == accepted)
      fail($sformatf("gyro port not open %0d core_clk cycles after core reset", GYRO_OPEN_CORE));
  endtask

  // ==================================================================
  // Command interpreter
  // ==================================================================

  // A frame matches when no check fails from its FRAME command to the next
  // one, or to the end of the list. With one frame per image that covers
  // its image and the registers read after it.
  int     registers_compared = 0;
  int     frames_closed      = 0;
  int     frames_matched     = 0;
  int     frame_errors_mark  = -1;

  function automatic void close_frame();
    if (frame_errors_mark < 0)
      return;
    frames_closed = frames_closed + 1;
    if (errors + reg_errors == frame_errors_mark)
      frames_matched = frames_matched + 1;
    frame_errors_mark = -1;
  endfunction

  logic   measuring        = 1'b0;
  longint measure_start_ps = -1;
  int     measure_frames   = 0;
  int     measure_done     = 0;
  int     measure_dropped  = 0;
  int     measure_cut      = 0;

  task automatic measure_begin();
    logic [15:0] data;
    measuring        = 1'b1;
    measure_start_ps = -1;
    measure_frames   = 0;
    reg_read_word(ADDR_DONE, data);
    measure_done = data;
    reg_read_word(ADDR_DROPPED, data);
    measure_dropped = data;
    reg_read_word(ADDR_TRUNCATED, data);
    measure_cut = data;
  endtask

  // The window closes when FRAMES_DONE shows the last frame, so a design
  // that falls behind its lanes is not credited with the lanes' rate.
  task automatic measure_end(input int minimum);
    logic [15:0] done;
    logic [15:0] dropped;
    logic [15:0] cut;
    longint      deadline;
    longint      end_ps;
    longint      sent_ps;
    real         rate;
    int          integrated;

    wait_lanes();
    sent_ps  = now_ps();
    deadline = now_ps() + 64 * 9 * symbol_ps() + 2_000_000;
    do begin
      reg_read_word(ADDR_DONE, done);
      end_ps = now_ps();
      reg_read_word(ADDR_DROPPED, dropped);
    end while (int'(done) - measure_done + int'(dropped) - measure_dropped < measure_frames && now_ps() < deadline);
    reg_read_word(ADDR_TRUNCATED, cut);

    integrated = int'(done) - measure_done - (int'(cut) - measure_cut);
    measuring  = 1'b0;
    if (int'(dropped) != measure_dropped)
      fail($sformatf("%0d frames dropped in the measured window", int'(dropped) - measure_dropped));
    if (measure_start_ps < 0 || end_ps <= measure_start_ps) begin
      fail("measured window is empty");
      return;
    end
    rate = 1.0e12 * integrated / real'(end_ps - measure_start_ps);
    $display("measured %0d of %0d frames integrated in %0d ns, the last one %0d ns after the lanes ended",
             integrated, measure_frames, (end_ps - measure_start_ps) / 1000, (end_ps - sent_ps) / 1000);
    if (minimum == 0)
      $display("FIGURE frame_rate_fps %0d", int'(rate));
    else begin
      $display("frame rate %0d fps, at least %0d", int'(rate), minimum);
      if (int'(rate) < minimum)
        fail($sformatf("frame rate %0d fps is below %0d", int'(rate), minimum));
    end
  endtask

  task automatic run_commands();
    int          pc;
    logic [63:0] word;
    logic [15:0] data;
    longint      start;
    int          k;
    int          reset_beats;

    pc = 0;
    while (pc < STIM_WORDS) begin
      word = stim_mem[pc];
      pc   = pc + 1;
      case (word[63:56])
        8'h01: reg_write_word(word[23:16], word[15:0]);

        8'h02: begin
          reg_read_word(word[23:16], data);
          registers_compared = registers_compared + 1;
          if (((data ^ word[15:0]) & word[47:32]) != 16'd0)
            fail($sformatf("command %0d: register %02h reads %04h, expected %04h under mask %04h",
                           pc - 1, word[23:16], data, word[15:0], word[47:32]));
        end

        8'h03: begin
          close_frame();
          frame_errors_mark = errors + reg_errors;
          start = queue_frame(word);
          if (measuring) begin
            if (measure_start_ps < 0)
              measure_start_ps = start;
            measure_frames = measure_frames + 1;
          end
        end

        8'h04: begin
          gyro_send(stim_mem[pc % STIM_WORDS]);
          pc = pc + 1;
        end

        8'h05: queue_idle(int'(word[31:0]));

        8'h06: begin
          wait_lanes();
          check_image(int'(word[31:0]));
        end

        8'h07: begin
          if (word[15:0] < FRAME_SYMBOLS)
            fail($sformatf("command %0d: frame period %0d is shorter than a frame", pc - 1, word[15:0]));
          frame_period     = word[15:0];
          backpressure     = word[23:16];
          backpressure_low = (word[31:24] == 8'd0) ? 1 : int'(word[31:24]);
          if (backpressure > 0 && backpressure_low >= backpressure)
            fail($sformatf("command %0d: image_ready low %0d cycles in every %0d", pc - 1, backpressure_low,
                           backpressure));
        end

        8'h08: begin
          k = int'(word[35:32]);
          if (k >= LANES)
            fail($sformatf("command %0d: no lane %0d", pc - 1, k));
          else begin
            lane_skew[k] = int'(word[15:0]);
            lane_ppm[k]  = int'($signed(word[31:16]));
          end
        end

        8'h09: drain();

        8'h0A: begin
          if (word[0])
            measure_begin();
          else
            measure_end(int'(word[31:8]));
        end

        8'h0B: core_cycles(int'(word[31:0]));

        8'h0E: #(real'(word[31:0]));

        8'h0C: begin
          reset_beats = beats_total;
          apply_reset(word[37:32], longint'(word[31:0]) * 1000);
          if (word[32] && partial_image >= 0) begin
            if (beats_total != reset_beats)
              fail($sformatf("%0d image beats sent after core reset", beats_total - reset_beats));
            check_partial_rest();
          end
        end

        8'h0D: begin
          wait_lanes();
          check_partial(int'(word[31:0]), int'(word[47:32]));
        end

        8'h0F: return;

        default: begin
          fail($sformatf("command %0d: unknown opcode %02h", pc - 1, word[63:56]));
          return;
        end
      endcase
    end
    fail("command list has no END");
  endtask

  task automatic finish_case();
    core_cycles(200);
    if (!lanes_done())
      fail("frames still queued at the end");
    if (partial_image >= 0)
      fail($sformatf("image %0d was cut short by no core reset", partial_image));
    if (beats.size() != 0)
      fail($sformatf("%0d image beats received that no IMAGE command checked", beats.size()));
    if (image_valid)
      fail("image_valid high at the end");
  endtask

  // ==================================================================
  // Start-up
  // ==================================================================

  task automatic power_on_reset();
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    lane_rst_cmd_n = '0;
    #1;
    armed = 1'b1;
    #200;
    release_resets(RESET_CORE | RESET_REG | RESET_LANES);
    #(open_ps(RESET_CORE | RESET_REG | RESET_LANES) / 1000.0);
  endtask

  task automatic wait_clear();
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 40);
    if (status[0])
      fail("STATUS.CLEARING still set long after core reset");
  endtask

  // ==================================================================
  // Bench-made frames
  // ==================================================================

  // Frame 0 is empty and frames 1 and 2 hold sparse patterns. At identity
  // pose every photon lands on its own pixel with weight 256.
  function automatic logic pattern_bit(input int frame, input int column, input int row);
    case (frame)
      1:       return ((column * 7 + row * 13) % 23) == 0;
      2:       return ((column + 3 * row) % 11) == 5;
      3:       return column == 0 || (column % 37) == 3;
      default: return 1'b0;
    endcase
  endfunction

  task automatic make_frames();
    for (int frame = 0; frame < 4; frame++)
      for (int row = 0; row < 128; row++)
        for (int column = 0; column < 256; column++)
          frame_mem[frame * 128 + row][column] = pattern_bit(frame, column, row);
  endtask

  function automatic logic [63:0] frame_command(input int frame, input int fault, input int fault_lane,
                                                input int fault_row);
    return {8'h03, 1'b0, 7'(fault_row), 4'd0, 4'(fault_lane), 8'(fault), 32'(frame)};
  endfunction

  // ==================================================================
  // Run: reset_min
  // ==================================================================

  task automatic reset_min_together();
    logic [15:0] data;
    longint      release_ps;

    // Every reset at its minimum length from the start state. The resets fall
    // before the first rising edge of core_clk, because the core's assertions
    // would otherwise judge a state that no reset has set.
    #($urandom_range(CORE_START_PS + core_period_ps / 2 - 100, 0) / 1000.0);
    assert_resets(RESET_CORE | RESET_REG | RESET_LANES);
    armed = 1'b1;
    reg_begin(1'b0, ADDR_ID, 16'd0);
    fork
      begin
        #(LANE_RESET_PS / 1000.0);
        release_resets(RESET_LANES);
        #((CORE_RESET_PS - LANE_RESET_PS) / 1000.0);
        release_resets(RESET_CORE | RESET_REG);
      end
      gyro_begin(64'h0010_0000_0000_0000);
    join
    release_ps = now_ps();

    gyro_after_reset(release_ps);

    // Request held through the reset
    reg_end(data);
    if (data != ID_VALUE)
      fail($sformatf("read of ID held through reset returned %04h", data));
    check_reset_values("after all resets together");

    // The sample was taken
    reg_write_word(ADDR_CTRL, CTRL_GYRO_EN);
    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE, "gyro sample of the first cycle");
    reg_write_word(ADDR_CTRL, 16'd0);
  endtask

  // A sample offered through a core reset moves once gyro_ready rises,
  // which must be within 8 core_clk cycles of the release
  task automatic gyro_after_reset(input longint release_ps);
    longint ready_ps;
    ready_ps = -1;
    while (ready_ps < 0 && now_ps() < release_ps + 64 * core_period_ps) begin
      @(negedge core_clk);
      if (gyro_ready && core_rst_n)
        ready_ps = now_ps();
    end
    if (ready_ps < 0 || ready_ps > release_ps + GYRO_OPEN_CORE * core_period_ps)
      fail($sformatf("gyro_ready rose %0d ps after core reset, limit %0d ps", ready_ps - release_ps,
                     GYRO_OPEN_CORE * core_period_ps));
    @(posedge core_clk);
    @(negedge core_clk);
    gyro_valid <= 1'b0;
    gyro_data  <= 64'd0;
  endtask

  task automatic check_reset_values(input string context_text);
    reg_expect(ADDR_ID, ID_VALUE, 16'hFFFF, context_text);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 16'hFFFE, context_text);
    for (int address = 1; address < 8'h20; address++)
      if (address != ADDR_ID && address != ADDR_STATUS)
        reg_expect(8'(address), 16'd0, 16'hFFFF, context_text);
  endtask

  task automatic keep_lanes_busy();
    int slowest;
    slowest = lane_sent[0];
    for (int k = 1; k < LANES; k++)
      if (lane_sent[k] < slowest)
        slowest = lane_sent[k];
    while (plan_count < slowest + 2)
      void'(queue_frame(frame_command(0, 0, 0, 0)));
  endtask

  task automatic reset_min_register_sweep();
    logic [15:0] data;
    logic [15:0] frames_value;
    logic [15:0] pattern;
    logic [15:0] expected;
    logic        write;
    logic        seen;
    logic [5:0]  mask;
    int          step_ps;
    int          iteration;
    int          offsets;
    longint      access_ps;
    longint      request_ps;
    longint      release_ps;

    // Sweep from reg_req rising to two reg_clk cycles past the end of an
    // undisturbed access, in steps that also walk across the core_clk phase
    reg_write_word(ADDR_FRAMES, 16'd0);
    access_ps    = now_ps() - reg_request_ps;
    step_ps      = core_period_ps + core_period_ps / 16;
    offsets      = int'((access_ps + 2 * REG_PERIOD_PS) / step_ps);
    frames_value = 16'd0;
    iteration    = 0;
    $display("register sweep of %0d offsets over %0d ns", offsets, offsets * step_ps / 1000);
    for (int kind = 0; kind < 2; kind++) begin
      mask = (kind == 0) ? RESET_CORE : RESET_REG;
      for (int offset = 0; offset < offsets; offset++) begin
        iteration = iteration + 1;
        write     = (offset % 2) == 0;
        pattern   = 16'(16'h1357 * iteration);
        keep_lanes_busy();

        reg_begin(write, ADDR_FRAMES, pattern);
        @(posedge reg_req);
        request_ps = now_ps();
        #((offset * step_ps) / 1000.0);
        assert_resets(mask);
        if (kind == 0) begin
          fork
            #(CORE_RESET_PS / 1000.0);
            gyro_begin(64'(iteration));
          join
          release_resets(mask);
          release_ps = now_ps();
          gyro_after_reset(now_ps());
        end
        else begin
          #(REG_RESET_PS / 1000.0);
          release_resets(mask);
          release_ps = now_ps();
        end
        reg_end(data);

        // An acknowledge that rises before the release, also one in the cycles
        // that the core reset takes to close the port, is for an access that
        // the core performed before its reset
        seen = ack_rise_ps >= request_ps && ack_rise_ps <= release_ps;

        // A core reset clears FRAMES; a request still held is performed after it
        if (kind == 0)
          expected = seen ? 16'd0 : (write ? pattern : 16'd0);
        else
          expected = write ? pattern : frames_value;
        if (!write) begin
          if (data !== ((kind == 0 && !seen) ? 16'd0 : frames_value))
            fail($sformatf("%s reset %0d ps into a read: FRAMES read %04h, expected %04h",
                           kind == 0 ? "core" : "register", offset * step_ps, data,
                           (kind == 0 && !seen) ? 16'd0 : frames_value));
        end
        frames_value = expected;
        reg_expect(ADDR_FRAMES, frames_value, 16'hFFFF,
                   $sformatf("%s reset %0d ps into a %s", kind == 0 ? "core" : "register", offset * step_ps,
                             write ? "write" : "read"));
        reg_expect(ADDR_ID, ID_VALUE, 16'hFFFF, "first access after reset");
      end
    end
  endtask

  // The register port reset cuts a write short at each offset, and the
  // controller drops its request with it. The write is performed whole or
  // not at all, and always once reg_ack has risen. The old and new values
  // differ in every bit, so a write that is half performed shows.
  task automatic reset_min_crossing_sweep();
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    logic        acknowledged;
    longint      request_ps;
    int          step_ps;
    int          offsets;
    int          performed;
    int          wrong;

    step_ps   = core_period_ps / 2 + 97;
    offsets   = int'((4 * REG_PERIOD_PS + 6 * core_period_ps + REG_PERIOD_PS) / step_ps);
    performed = 0;
    wrong     = 0;
    old_value = 16'h5555;
    reg_write_word(ADDR_GAIN_ROT, old_value);
    for (int offset = 0; offset < offsets; offset++) begin
      new_value = ~old_value;
      reg_begin(1'b1, ADDR_GAIN_ROT, new_value);
      @(posedge reg_req);
      request_ps = now_ps();
      #((offset * step_ps) / 1000.0);
      acknowledged = reg_ack || ack_rise_ps >= request_ps;
      reg_abandon  = 1'b1;
      assert_resets(RESET_REG);
      #(REG_RESET_PS / 1000.0);
      release_resets(RESET_REG);
      reg_abandon = 1'b0;
      reg_end(data);

      // First access right after the reset ends
      reg_read_word(ADDR_GAIN_ROT, data);
      if (data == new_value)
        performed = performed + 1;
      else if (data != old_value || acknowledged) begin
        wrong = wrong + 1;
        fail($sformatf("register reset %0d ps into a write of %04h over %04h%s: GAIN_ROT reads %04h",
                       offset * step_ps, new_value, old_value, acknowledged ? " after reg_ack" : "", data));
      end
      old_value = data;
      reg_expect(ADDR_ID, ID_VALUE, 16'hFFFF, "register port after a reset in a write");
    end
    $display("register reset in a write at %0d offsets: %0d performed, %0d lost, %0d wrong", offsets, performed,
             offsets - performed - wrong, wrong);
    reg_write_word(ADDR_GAIN_ROT, 16'd0);
  endtask

  task automatic reset_min_lane_sweep();
    logic [5:0] mask;
    int         lane_index;
    int         row_symbol;
    longint     length_ps;

    for (int target = 0; target < 5; target++) begin
      for (int cycle = 0; cycle < 5; cycle++) begin
        for (int parity = 0; parity < 2; parity++) begin
          lane_index = (target < 4) ? target : 0;
          mask       = (target < 4) ? 6'(RESET_LANES & (6'b000100 << target)) : RESET_CORE;
          length_ps  = (target < 4) ? LANE_RESET_PS : CORE_RESET_PS;
          if (target == 4 && parity == 1)
            continue;
          keep_lanes_busy();

          // Start of the next even or odd row, then the chosen lane cycle of it
          wait (lane_position[lane_index] >= 0 && lane_position[lane_index] < FRAME_SYMBOLS - 40);
          row_symbol = 1 + 9 * ((lane_position[lane_index] + 2) / 9 + 1);
          if (((row_symbol - 1) / 9) % 2 != parity)
            row_symbol = row_symbol + 9;
          wait (lane_position[lane_index] >= row_symbol - 1);
          repeat (cycle)
            @(posedge lane_clk[lane_index]);
          #($urandom_range(LANE_PERIOD_PS - 1000, 0) / 1000.0);

          apply_reset(mask, length_ps);
          reg_expect(ADDR_STATUS, 16'h0F00, 16'h0F00,
                     $sformatf("lane port %0d after reset in lane cycle %0d of a row", lane_index, cycle));
          reg_expect(8'(ADDR_LANE_ERRORS + lane_index), 16'd0, 16'hFFFF,
                     $sformatf("lane %0d errors after reset in lane cycle %0d of a row", lane_index, cycle));
        end
      end
    end
  endtask

  task automatic reset_min_image();
    int          earlier;
    int          cycles;

    wait_lanes();
    wait_clear();
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_READOUT);
    cycles = 0;
    while (beats.size() < 300 && cycles < IMAGE_WAIT) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (beats.size() < 300)
      fail($sformatf("readout on command sent %0d beats", beats.size()));
    core_cycles($urandom_range(50, 1));
    #($urandom_range(core_period_ps - 1, 0) / 1000.0);
    apply_reset(RESET_CORE, CORE_RESET_PS);

    // The image is abandoned
    earlier = beats.size();
    core_cycles(2000);
    if (beats.size() != earlier)
      fail($sformatf("%0d image beats sent after core reset", beats.size() - earlier));
    foreach (beats[i])
      if (beats[i] != 64'd0)
        fail($sformatf("beat %0d of an empty image holds %016h", i, beats[i]));
    beats.delete();
    check_reset_values("after core reset in a readout");
  endtask

  task automatic reset_min_recovery();
    for (int beat = 0; beat < IMAGE_BEATS; beat++)
      for (int p = 0; p < 4; p++)
        expect_mem[beat][16 * p +: 16] = 16'(256 * (int'(pattern_bit(1, (4 * beat) % 256 + p, beat / 64))
                                                   + int'(pattern_bit(2, (4 * beat) % 256 + p, beat / 64))));
    wait_clear();
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    void'(queue_frame(frame_command(1, 0, 0, 0)));
    void'(queue_frame(frame_command(2, 0, 0, 0)));
    drain();
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_READOUT);
    check_image(0);
    reg_expect(ADDR_DONE, 16'd2, 16'hFFFF, "frames after the reset sweep");
    reg_expect(ADDR_DROPPED, 16'd0, 16'hFFFF, "frames after the reset sweep");
    reg_expect(ADDR_TRUNCATED, 16'd0, 16'hFFFF, "frames after the reset sweep");
    reg_expect(ADDR_IMAGES, 16'd1, 16'hFFFF, "frames after the reset sweep");
    for (int k = 0; k < LANES; k++)
      reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frames after the reset sweep");
  endtask

  task automatic run_reset_min();
    lane_ppm  = '{300, -300, 120, -50};
    lane_skew = '{0, 9, 3, 17};
    make_frames();
    reset_min_together();

    // Empty frames keep every lane busy through the sweeps
    wait_clear();
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    reset_min_register_sweep();
    reset_min_crossing_sweep();
    $display("lane sweep at %0d ns", now_ps() / 1000);
    reset_min_lane_sweep();
    $display("interrupted image at %0d ns", now_ps() / 1000);
    reset_min_image();
    $display("recovery at %0d ns", now_ps() / 1000);
    reset_min_recovery();
  endtask

  // ==================================================================
  // Run: registers
  // ==================================================================

  localparam logic [7:0] RW_ADDRESSES [8] = '{ADDR_CTRL, ADDR_FRAMES, ADDR_GAIN_ROT, ADDR_GAIN_TX,
                                              ADDR_GAIN_TY, ADDR_THETA, ADDR_TX_OFFSET, ADDR_TY_OFFSET};
  localparam logic [7:0] RO_ADDRESSES [10] = '{ADDR_ID, ADDR_STATUS, ADDR_POSE_ANGLE, ADDR_POSE_TX,
                                               ADDR_POSE_TY, ADDR_FRAME_COUNT, 8'h18, 8'h19, 8'h1A, 8'h1B};
  localparam logic [7:0] RC_ADDRESSES [7] = '{ADDR_IMAGES, ADDR_DONE, ADDR_DROPPED, ADDR_TRUNCATED,
                                              ADDR_ROWS_BAD, ADDR_TAPS_OFF, ADDR_DROP_CAUSES};

  localparam logic [7:0] NEIGHBOURS [7] = '{8'h17, 8'h14, 8'h1E, ADDR_GAIN_TY, 8'h36, 8'h56, 8'h96};

  function automatic logic listed(input logic [7:0] address);
    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h16) || (address >= 8'h18 && address <= 8'h1B);
  endfunction

  function automatic logic [15:0] rw_mask(input logic [7:0] address);
    return (address == ADDR_CTRL) ? CTRL_RW_MASK : 16'hFFFF;
  endfunction

  task automatic registers_round_trip();
    logic [15:0] patterns [20];
    logic [15:0] value;
    logic [7:0]  address;

    patterns[0] = 16'hFFFF;
    patterns[1] = 16'h0000;
    patterns[2] = 16'h5555;
    patterns[3] = 16'hAAAA;
    for (int b = 0; b < 16; b++)
      patterns[4 + b] = 16'h0001 << b;

    // Read-write fields, all-ones, all-zeros and walking ones
    foreach (RW_ADDRESSES[i]) begin
      address = RW_ADDRESSES[i];
      foreach (patterns[j]) begin
        value = patterns[j];
        if (address == ADDR_CTRL)
          value = value & ~CTRL_READOUT;
        reg_write_word(address, value);
        reg_expect(address, value & rw_mask(address), 16'hFFFF, "read-write round trip");
      end
    end

    // Each register keeps its own value
    foreach (RW_ADDRESSES[i])
      reg_write_word(RW_ADDRESSES[i], 16'(16'h1111 * (i + 1)) & rw_mask(RW_ADDRESSES[i]));
    foreach (RW_ADDRESSES[i])
      reg_expect(RW_ADDRESSES[i], 16'(16'h1111 * (i + 1)) & rw_mask(RW_ADDRESSES[i]), 16'hFFFF,
                 "distinct values in every read-write register");
    foreach (RW_ADDRESSES[i])
      reg_write_word(RW_ADDRESSES[i], 16'd0);
  endtask

  task automatic registers_read_only();
    logic [15:0] earlier [10];
    foreach (RO_ADDRESSES[i])
      reg_read_word(RO_ADDRESSES[i], earlier[i]);
    foreach (RO_ADDRESSES[i]) begin
      reg_write_word(RO_ADDRESSES[i], 16'hFFFF);
      reg_write_word(RO_ADDRESSES[i], 16'h0000);
    end
    foreach (RO_ADDRESSES[i])
      reg_expect(RO_ADDRESSES[i], earlier[i], 16'hFFFF, "read-only register after writes");
    if (earlier[0] != ID_VALUE)
      fail($sformatf("ID reads %04h", earlier[0]));
  endtask

  task automatic registers_unlisted();
    for (int address = 0; address < 256; address++)
      if (!listed(8'(address))) begin
        reg_write_word(8'(address), 16'hFFFF);
        reg_expect(8'(address), 16'd0, 16'hFFFF, "unlisted address");
      end
  endtask

  task automatic registers_counters();
    logic [15:0] data;
    int          off_taps;

    // Expected image: TX_OFFSET of -8 sixteenths moves every photon half a
    // pixel left, so it adds 128 to its own pixel and 128 to the one on its
    // left; column 0 sends its left tap off the image.
    off_taps = 0;
    for (int beat = 0; beat < IMAGE_BEATS; beat++)
      expect_mem[beat] = 64'd0;
    for (int row = 0; row < 128; row++)
      for (int column = 0; column < 256; column++) begin
        if (pattern_bit(3, column, row) && !(row == 5 && column >= 128 && column < 192)) begin
          expect_mem[row * 64 + column / 4][16 * (column % 4) +: 16] += 16'd128;
          if (column > 0)
            expect_mem[row * 64 + (column - 1) / 4][16 * ((column - 1) % 4) +: 16] += 16'd128;
          else
            off_taps = off_taps + 1;
        end
        if (pattern_bit(1, column, row) && row < 40) begin
          expect_mem[row * 64 + column / 4][16 * (column % 4) +: 16] += 16'd128;
          if (column > 0)
            expect_mem[row * 64 + (column - 1) / 4][16 * ((column - 1) % 4) +: 16] += 16'd128;
          else
            off_taps = off_taps + 1;
        end
      end
    for (int row = 40; row < 128; row++)
      frame_mem[128 + row] = 256'd0;

    // A dropped frame with a symbol error in lane 1
    wait_clear();
    void'(queue_frame(frame_command(0, 7, 1, 3)));
    drain();
    reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");
    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");

    // Addresses one bit away from DROP_CAUSES neither read nor clear it
    foreach (NEIGHBOURS[i]) begin
      reg_expect(NEIGHBOURS[i], 16'd0, 16'hFFFF, "address next to DROP_CAUSES");
      reg_write_word(NEIGHBOURS[i], 16'hFFFF);
    end
    reg_write_word(ADDR_GAIN_TY, 16'd0);
    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "after writes next to DROP_CAUSES");
    reg_read_word(8'h19, data);
    if (data != 16'(lane_invalid_sent[1]))
      fail($sformatf("LANE1_ERRORS reads %04h after %0d invalid symbols in lane 1", data, lane_invalid_sent[1]));
    reg_write_word(8'h19, 16'hFFFF);
    reg_expect(8'h19, data, 16'hFFFF, "write to LANE1_ERRORS");

    // A frame with a bad CRC in lane 2, then one that ends early in lane 2
    reg_write_word(ADDR_TX_OFFSET, 16'hFFF8);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE);
    void'(queue_frame(frame_command(3, 3, 2, 5)));
    void'(queue_frame(frame_command(1, 6, 2, 60)));
    drain();
    reg_expect(ADDR_DONE, 16'd2, 16'hFFFF, "frames integrated");
    reg_expect(ADDR_TRUNCATED, 16'd1, 16'hFFFF, "frame ended early");
    reg_expect(ADDR_ROWS_BAD, 16'd1, 16'hFFFF, "row with a bad CRC");
    reg_expect(ADDR_TAPS_OFF, 16'(off_taps), 16'hFFFF, "taps left of column 0");
    reg_expect(ADDR_FRAME_COUNT, 16'd2, 16'hFFFF, "frames in the image");
    reg_expect(ADDR_POSE_TX, 16'hFFE0, 16'hFFFF, "pose_tx of TX_OFFSET -8, in 1/64 pixel");
    reg_expect(ADDR_POSE_ANGLE, 16'd0, 16'hFFFF, "pose angle at zero offset");

    // Readout command, which reads back as 0
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_READOUT | CTRL_RESTART);
    reg_expect(ADDR_CTRL, CTRL_ENABLE, 16'hFFFF, "W1 bits of CTRL");
    check_image(0);
    reg_expect(ADDR_IMAGES, 16'd1, 16'hFFFF, "image sent");
    reg_expect(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, "frame count after the image");
    reg_write_word(ADDR_CTRL, 16'd0);
    reg_write_word(ADDR_TX_OFFSET, 16'd0);

    // Counters clear on a write of any value
    foreach (RC_ADDRESSES[i]) begin
      reg_write_word(RC_ADDRESSES[i], 16'(16'h1234 * i));
      reg_expect(RC_ADDRESSES[i], 16'd0, 16'hFFFF, "counter after a write");
    end

    // A lane reset clears that lane's error counts
    apply_reset(6'b001000, LANE_RESET_PS);
    reg_expect(8'h19, 16'd0, 16'hFFFF, "LANE1_ERRORS after lane 1 reset");
  endtask

  // The case of the reference model, from a reset of every domain
  task automatic registers_drop_causes();
    int earlier;

    earlier = errors;
    load_case("drops");
    if (errors != earlier)
      return;
    apply_reset(RESET_CORE | RESET_REG | RESET_LANES, CORE_RESET_PS);
    run_commands();
    wait_lanes();
    if (beats.size() != 0)
      fail($sformatf("%0d image beats received that no IMAGE command of the drops case checked", beats.size()));

    // Bench frames and plain lanes again for test mode
    make_frames();
    for (int k = 0; k < LANES; k++) begin
      lane_skew[k] = 0;
      lane_ppm[k]  = 0;
    end
    backpressure     = 0;
    backpressure_low = 1;
  endtask

  // Every domain on core_clk with scan_en low: the lane and register clocks
  // stop, and the ports open only if their domains are clocked. The register
  // controller and the lanes then run on core_clk.
  task automatic registers_test_mode();
    assert_resets(RESET_CORE | RESET_REG | RESET_LANES);
    @(negedge core_clk);
    test_mode = 1'b1;
    #(CORE_RESET_PS / 1000.0);
    release_resets(RESET_CORE | RESET_REG | RESET_LANES);
    core_cycles(LANE_OPEN_LANE + LANE_OPEN_CORE + LANE_STATUS_CORE);

    check_reset_values("in test mode");
    reg_write_word(ADDR_GAIN_TX, 16'hA5C3);
    reg_expect(ADDR_GAIN_TX, 16'hA5C3, 16'hFFFF, "write in test mode");

    // A dropped frame decoded on core_clk in every lane
    core_cycles(CLEAR_CYCLES);
    wait_clear();
    void'(queue_frame(frame_command(2, 0, 0, 0)));
    drain();
    reg_expect(ADDR_DONE, 16'd0, 16'hFFFF, "frame in test mode");
    reg_expect(ADDR_TRUNCATED, 16'd0, 16'hFFFF, "frame in test mode");
    reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame in test mode");
    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame in test mode");
    reg_expect(ADDR_ROWS_BAD, 16'd0, 16'hFFFF, "frame in test mode");
    for (int k = 0; k < LANES; k++)
      reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frame in test mode");
  endtask

  task automatic run_registers();
    logic [15:0] status;

    make_frames();
    reg_read_word(ADDR_STATUS, status);
    if ((status & ~STATUS_CLEARING) != STATUS_IDLE)
      fail($sformatf("STATUS reads %04h after reset, expected %04h apart from CLEARING", status, STATUS_IDLE));
    if (!status[0])
      fail("STATUS.CLEARING not set right after core reset");
    check_reset_values("after power-on reset");
    wait_clear();
    gyro_ready_idle(256, "idle after reset");

    registers_round_trip();
    reg_write_word(ADDR_CTRL, CTRL_GYRO_EN);
    reg_expect(ADDR_STATUS, 16'd0, STATUS_POSE, "POSE_VALID with GYRO_EN and no sample");
    reg_write_word(ADDR_CTRL, 16'd0);
    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE, "POSE_VALID with GYRO_EN clear");
    registers_read_only();
    registers_unlisted();
    check_reset_values("after the unlisted addresses");
    registers_counters();
    registers_drop_causes();
    registers_test_mode();
    registers_clear_sweeps();
  endtask

  // ==================================================================
  // Run: registers, clear of DROP_CAUSES with a drop
  // ==================================================================

  // In test mode the lanes and the register port run on core_clk, so a
  // write requested one cycle later is performed one cycle later, and a
  // frame queued at the same edge drops in the same cycle each time. Neither
  // cycle shows at the ports, so each sweep first searches for the last
  // request delay that leaves the drop's bits, then steps one cycle at a
  // time around it.
  //
  // A design whose clear wins in the drop's own cycle moves that last delay
  // one cycle earlier and passes as well. The sweeps show that the clear is
  // never lost, that earlier bits never mix with the drop's, and that the
  // register goes from the drop's bits to 0 exactly once.
  localparam int SWEEP_LAST   = 400;
  localparam int SWEEP_AROUND = 4;
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_SILENT = 4;

  int sweep_drops = 0;

  function automatic logic [15:0] first_seen_without(input int lane);
    return 16'(4'hF & ~(4'h1 << lane)) << 8;
  endfunction

  task automatic sweep_queue(input int fault, input int lane);
    @(negedge core_clk);
    plan_free_ps = 0;
    void'(queue_frame(frame_command(0, fault, lane, 0)));
    sweep_drops = sweep_drops + 1;
  endtask

  task automatic sweep_frame(input int fault, input int lane);
    sweep_queue(fault, lane);
    wait_lanes();
    core_cycles(40);
  endtask

  // Earlier bits from frames of their own, then the swept frame with a write
  // requested delay cycles after it is queued. A window drop (lane silent)
  // lands on DISABLED and WINDOW with another lane's FIRST_SEEN, a blocked
  // drop (ENABLE clear) on WINDOW.
  task automatic sweep_step(input logic window, input int delay, output logic [15:0] drop_bits,
                            output logic [15:0] result);
    logic [15:0] earlier;
    int          lane;

    lane = delay % LANES;
    reg_write_word(ADDR_DROP_CAUSES, 16'd0);
    if (window) begin
      sweep_frame(FAULT_NONE, 0);
      sweep_frame(FAULT_SILENT, (lane + 1) % LANES);
      earlier   = DROP_DISABLED | DROP_WINDOW | first_seen_without((lane + 1) % LANES);
      drop_bits = DROP_WINDOW | first_seen_without(lane);
    end
    else begin
      sweep_frame(FAULT_SILENT, lane);
      earlier   = DROP_WINDOW | first_seen_without(lane);
      drop_bits = DROP_DISABLED;
    end
    reg_expect(ADDR_DROP_CAUSES, earlier, 16'hFFFF, "before a swept drop");

    sweep_queue(window ? FAULT_SILENT : FAULT_NONE, lane);
    repeat (delay)
      @(negedge core_clk);
    reg_write_word(ADDR_DROP_CAUSES, 16'hFFFF);
    wait_lanes();
    core_cycles(40);
    reg_read_word(ADDR_DROP_CAUSES, result);
  endtask

  task automatic registers_clear_sweep(input logic window);
    logic [15:0] drop_bits;
    logic [15:0] result;
    logic [15:0] expected;
    string       kind;
    int          low;
    int          high;
    int          middle;

    kind = window ? "window" : "blocked";

    // A write requested at once lands before the drop, one SWEEP_LAST cycles
    // later after it
    sweep_step(window, 0, drop_bits, result);
    if (result != drop_bits) begin
      fail($sformatf("%s drop, write requested at once: DROP_CAUSES reads %04h, expected %04h", kind, result,
                     drop_bits));
      return;
    end
    sweep_step(window, SWEEP_LAST, drop_bits, result);
    if (result != 16'd0) begin
      fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected 0", kind,
                     SWEEP_LAST, result));
      return;
    end

    // Search
    low  = 0;
    high = SWEEP_LAST;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_step(window, middle, drop_bits, result);
      if (result == drop_bits)
        low = middle;
      else if (result == 16'd0)
        high = middle;
      else begin
        fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected %04h or 0",
                       kind, middle, result, drop_bits));
        return;
      end
    end

    // Every delay around the last one with the drop's bits
    for (int delay = (low > SWEEP_AROUND) ? low - SWEEP_AROUND : 0; delay <= low + SWEEP_AROUND; delay++) begin
      sweep_step(window, delay, drop_bits, result);
      expected = (delay <= low) ? drop_bits : 16'd0;
      if (result != expected)
        fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected %04h", kind,
                       delay, result, expected));
    end
    $display("DROP_CAUSES cleared across a %s drop: the drop's bits up to a request %0d cycles after the frame, 0 from %0d",
             kind, low, low + 1);
  endtask

  task automatic registers_clear_sweeps();
    gyro_ready_idle(256, "idle in test mode");
    reg_write_word(ADDR_DROPPED, 16'd0);
    sweep_drops = 0;
    registers_clear_sweep(1'b0);
    registers_clear_sweep(1'b1);
    reg_expect(ADDR_DROPPED, 16'(sweep_drops), 16'hFFFF, "frames dropped in the sweeps");
    reg_expect(ADDR_DONE, 16'd0, 16'hFFFF, "frames dropped in the sweeps");
    for (int k = 0; k < LANES; k++)
      reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frames dropped in the sweeps");
  endtask

  // ==================================================================
  // Run: netlist
  // ==================================================================

  string clocks = "mixed";

  task automatic run_netlist();
    logic [15:0] dropped;

    if ($value$plusargs("clocks=%s", clocks))
      ;
    $display("netlist run on case netlist/%s, clock-to-output %0.3f ns", clocks, clk_to_q_ns);
    load_case({"netlist/", clocks});
    if (errors != 0)
      return;
    power_on_reset();
    run_commands();
    finish_case();
    close_frame();

    // The case's own checks hold FRAMES_DROPPED to the model
    reg_read_word(ADDR_DROPPED, dropped);
    $display("compared %0d frames, %0d dropped, %0d images of %0d beats in all, %0d register reads",
             frames_closed, dropped, images_compared, beats_compared, registers_compared);
    if (frames_closed == 0 || images_compared + int'(dropped) != frames_closed)
      fail($sformatf("%0d frames sent, %0d dropped and %0d images compared, one image per frame kept expected",
                     frames_closed, dropped, images_compared));
    if (beats_compared != longint'(images_compared) * IMAGE_BEATS)
      fail($sformatf("%0d beats compared in %0d images", beats_compared, images_compared));
    $display("FIGURE netlist_frames_matched %0d", frames_matched);
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  task automatic finish_run();
    errors = errors + reg_errors;
    if (lane_encoder_fault != '0)
      fail("lane encoder self-check failed");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    $display("run %s, core_clk period %0d ps", test_name, core_period_ps);

    case (test_name)
      "reset_min": begin
        run_reset_min();
        finish_case();
      end
      "registers": begin
        power_on_reset();
        run_registers();
        finish_case();
      end
      "netlist":
        run_netlist();
      default: begin
        load_case(test_name);
        if (errors == 0) begin
          power_on_reset();
          run_commands();
          finish_case();
        end
      end
    endcase
    finish_run();
  end

endmodule
