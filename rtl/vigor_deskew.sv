// ------------------------------------------------------------------
// vigor_deskew.sv  Frame alignment and common row release
// ------------------------------------------------------------------

module vigor_deskew (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] row_avail,
  input  logic [3:0] row_first,
  input  logic [3:0] row_good,
  input  logic [3:0] row_cut,
  input  logic [3:0] row_ready,
  input  logic [3:0] lane_busy,
  output logic [3:0] row_release,
  output logic [3:0] row_discard,

  output logic       pose_request,
  input  logic       pose_done,
  input  logic       pose_valid,

  input  logic       ctrl_enable,
  input  logic       frame_block,
  input  logic       readout_busy,
  input  logic       clearing,

  output logic       frame_start,
  output logic       frame_end,
  output logic       count_done,
  output logic       count_dropped,
  output logic       count_truncated,
  output logic [2:0] count_bad_rows,
  output logic [4:0] drop_causes,
  output logic [3:0] drop_first_seen,
  output logic       running
);

  localparam logic [6:0] WINDOW_LAST = 7'd95;
  localparam logic [6:0] ROW_LAST    = 7'd127;

  // ----------------------------------------------------------------
  // Row status from the partitions
  // ----------------------------------------------------------------

  logic [3:0] avail_q;
  logic [3:0] first_q;
  logic [3:0] good_q;
  logic [3:0] cut_q;
  logic [3:0] ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_q <= '0;
      first_q <= '0;
      good_q  <= '0;
      cut_q   <= '0;
      ready_q <= '0;
    end else begin
      avail_q <= row_avail;
      first_q <= row_first;
      good_q  <= row_good;
      cut_q   <= row_cut;
      ready_q <= row_ready;
    end
  end

  // A partition's flags show a release or discard two cycles after it,
  // and reach this logic one cycle later through the capture flops, so
  // a lane is not looked at for three cycles after each issue.
  logic [3:0] issued;
  logic [3:0] quiet_1;
  logic [3:0] quiet_2;
  logic [3:0] presents;

  assign issued   = row_release | row_discard;
  assign presents = avail_q & ~(issued | quiet_1 | quiet_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_1 <= '0;
      quiet_2 <= '0;
    end else begin
      quiet_1 <= issued;
      quiet_2 <= quiet_1;
    end
  end

  // ----------------------------------------------------------------
  // Drain after an early end
  // ----------------------------------------------------------------

  // A frame that ends right after its row 0 may leave that row waiting
  // in a finder behind earlier photons, with the partition's waiting
  // coefficient set not yet taken. The next pose is requested only once
  // every partition is empty, so its pose_load cannot overwrite that set.
  logic       drain_wait;
  logic [1:0] idle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_wait <= 1'b0;
      idle_count <= '0;
    end else begin
      if (count_truncated) begin
        drain_wait <= 1'b1;
      end else if (idle_count == 2'd2) begin
        drain_wait <= 1'b0;
      end

      if (|lane_busy || count_truncated) begin
        idle_count <= '0;
      end else if (idle_count != 2'd2) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Alignment and running
  // ----------------------------------------------------------------

  logic       window_open;
  logic [6:0] window_count;
  logic       pose_ready;
  logic       closing;
  logic [6:0] row_count;
  logic [6:0] silent_count;

  logic [3:0] first_presents;
  logic       frame_blocked;
  logic       all_first;
  logic       cut_presents;
  logic       all_present;
  logic       all_ready;
  logic       early_first;
  logic       partial;
  logic       lanes_settled;

  assign first_presents = presents & first_q;
  assign frame_blocked  = !ctrl_enable || frame_block || !pose_valid;
  assign all_first      = &first_presents;
  assign cut_presents   = |(first_presents & cut_q);
  assign all_present    = &presents;
  assign all_ready      = &ready_q;
  assign early_first    = |first_presents && row_count != 7'd0;
  assign partial        = |presents && !all_present;
  assign lanes_settled  = ~|(issued | quiet_1 | quiet_2);

  // Drop causes, in the order of DROP_CAUSES
  logic [4:0] blocked_causes;

  assign blocked_causes = {1'b0, !pose_valid, clearing, readout_busy, !ctrl_enable};

  // Partitions seen with a first row in the open window
  logic [3:0] first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= '0;
    end else if (!running) begin
      first_seen <= (window_open ? first_seen : 4'b0) | first_presents;
    end
  end

  logic [2:0] bad_count;

  always_comb begin
    bad_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      bad_count = bad_count + {2'b00, !good_q[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      closing         <= 1'b0;
      window_open     <= 1'b0;
      window_count    <= '0;
      pose_ready      <= 1'b0;
      row_count       <= '0;
      silent_count    <= '0;
      row_release     <= '0;
      row_discard     <= '0;
      pose_request    <= 1'b0;
      frame_start     <= 1'b0;
      frame_end       <= 1'b0;
      count_done      <= 1'b0;
      count_dropped   <= 1'b0;
      count_truncated <= 1'b0;
      count_bad_rows  <= '0;
      drop_causes     <= '0;
      drop_first_seen <= '0;
    end else begin
      row_release     <= '0;
      row_discard     <= '0;
      pose_request    <= 1'b0;
      frame_start     <= 1'b0;
      frame_end       <= 1'b0;
      count_done      <= 1'b0;
      count_dropped   <= 1'b0;
      count_truncated <= 1'b0;
      count_bad_rows  <= '0;
      drop_causes     <= '0;

      if (pose_done) begin
        pose_ready <= 1'b1;
      end

      if (!running) begin
        // Aligning: rows without the first flag are discarded
        row_discard <= presents & ~first_q;

        // A first row that a false SOF cut from its frame can stand
        // beside the next frame's first rows of the other lanes, so while
        // one waits the window starts no frame and runs to its end.
        if (!window_open) begin
          if (|first_presents && !drain_wait && !count_truncated) begin
            window_open  <= 1'b1;
            window_count <= WINDOW_LAST;
            pose_ready   <= 1'b0;
            pose_request <= 1'b1;
          end
        end else if (all_first && pose_ready && !cut_presents) begin
          window_open <= 1'b0;
          if (frame_blocked) begin
            row_discard   <= 4'b1111;
            count_dropped <= 1'b1;
            drop_causes   <= blocked_causes;
          end else begin
            running      <= 1'b1;
            frame_start  <= 1'b1;
            row_count    <= '0;
            silent_count <= '0;
          end
        end else if (window_count == 7'd0) begin
          window_open     <= 1'b0;
          row_discard     <= presents;
          count_dropped   <= 1'b1;
          drop_causes     <= 5'b10000;
          drop_first_seen <= first_seen | first_presents;
        end else begin
          window_count <= window_count - 7'd1;
        end
      end else if (closing) begin
        // Last row released: end once the partitions have taken it
        if (lanes_settled) begin
          closing    <= 1'b0;
          running    <= 1'b0;
          frame_end  <= 1'b1;
          count_done <= 1'b1;
        end
      end else if (early_first || silent_count == WINDOW_LAST) begin
        running         <= 1'b0;
        frame_end       <= 1'b1;
        count_done      <= 1'b1;
        count_truncated <= 1'b1;
      end else if (all_present && all_ready) begin
        // Bad stripes are released too and read as empty, so that row 0
        // switches the coefficient set in every partition.
        row_release    <= 4'b1111;
        count_bad_rows <= bad_count;
        row_count      <= row_count + 7'd1;
        silent_count   <= '0;
        if (row_count == ROW_LAST) begin
          closing <= 1'b1;
        end
      end else if (partial) begin
        silent_count <= silent_count + 7'd1;
      end else begin
        silent_count <= '0;
      end
    end
  end

endmodule
