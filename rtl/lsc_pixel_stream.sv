// Pixel input stream

module lsc_pixel_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_on,

  // Pixel input port
  input  logic        pix_in_valid,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,
  input  logic        out_taken,

  // Configuration and events
  input  logic        cfg_enable,
  input  logic [19:0] cfg_hstep,
  input  logic [12:0] cfg_height,
  input  logic        commit_tgl,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        blend_busy,
  input  logic        blend_start,
  input  logic        blend_done,
  input  logic        blend_done_bank,

  // Stage 0 to the lanes
  output logic        beat_valid,
  output logic [15:0] beat_pixel0,
  output logic [15:0] beat_pixel1,
  output logic        beat_sof,
  output logic        beat_eol,
  output logic [4:0]  beat_col0,
  output logic [5:0]  beat_phase0,
  output logic [4:0]  beat_col1,
  output logic [5:0]  beat_phase1,
  output logic [1:0]  beat_row_sel,
  output logic        beat_unity,

  // Row setup jobs
  output logic        job_req,
  output logic        job_kind,
  output logic [12:0] job_line,
  output logic        job_bank,
  output logic [1:0]  job_row,
  input  logic        job_done,

  // Working banks and status
  output logic        standby_bank,
  output logic        standby_free,
  output logic        active_valid,
  output logic        swap_ready,
  output logic        frame_active,
  output logic        sof_accept,
  output logic        late_blend_pulse,
  output logic        lane_wake,
  output logic        lane_busy
);

  // Nine beats ahead of a new one leave by the edge it reaches the output
  // register when the sink stays ready, so the latency never grows with a backlog.
  localparam logic [3:0]  CAPACITY = 4'd10;
  localparam logic [24:0] HORIZONTAL_END = 25'h100_0000;
  localparam logic        JOB_NEXT = 1'b0;
  localparam logic        JOB_LINE0 = 1'b1;

  // Accept a beat
  logic        accept;
  logic        after_eol;
  logic        line_start;
  logic        started;
  logic        started_next;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;

  assign accept = pix_in_valid && pix_in_ready && ports_on;
  assign line_start = pix_in_sof || after_eol;
  assign sof_accept = accept && pix_in_sof;
  assign started_next = started || sof_accept;

  always_comb begin
    in_flight_next = in_flight;
    if (accept && !out_taken) begin
      in_flight_next = in_flight + 4'd1;
    end
    if (!accept && out_taken) begin
      in_flight_next = in_flight - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
      after_eol <= 1'b0;
      started <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      if (accept) begin
        after_eol <= pix_in_eol;
      end
      if (sof_accept) begin
        started <= 1'b1;
      end
    end
  end

  assign lane_busy = in_flight != 4'd0;
  assign lane_wake = accept || lane_busy;

  // Working-bank state
  logic       active;
  logic [1:0] valid;
  logic [1:0] finished;
  logic [1:0] l0_ready;
  logic       commit_seen;
  logic       commit_change;
  logic       has_grid;
  logic       swap;
  logic       line0_done;

  assign standby_bank = !active;
  assign commit_change = commit_tgl != commit_seen;
  assign has_grid = valid[active] && l0_ready[active];
  assign swap = sof_accept && finished[standby_bank] && l0_ready[standby_bank] && !commit_change && !bist_clear;
  assign standby_free = !finished[standby_bank] && !(job_req && job_bank == standby_bank);
  assign active_valid = cfg_enable && has_grid && started;
  assign swap_ready = finished[standby_bank] && l0_ready[standby_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit_tgl;
    end
  end

  // Later events take priority: a commit or a BIST clear voids a finished blend
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      valid <= 2'b00;
      finished <= 2'b00;
      l0_ready <= 2'b00;
    end else begin
      if (swap) begin
        active <= standby_bank;
        finished[standby_bank] <= 1'b0;
      end
      if (blend_start) begin
        valid[standby_bank] <= 1'b0;
        finished[standby_bank] <= 1'b0;
        l0_ready[standby_bank] <= 1'b0;
      end
      if (blend_done) begin
        valid[blend_done_bank] <= 1'b1;
        finished[blend_done_bank] <= 1'b1;
      end
      if (line0_done) begin
        l0_ready[job_bank] <= 1'b1;
      end
      if (commit_change) begin
        valid[standby_bank] <= 1'b0;
        finished[standby_bank] <= 1'b0;
        l0_ready[standby_bank] <= 1'b0;
      end
      if (bist_clear) begin
        valid <= 2'b00;
        finished <= 2'b00;
        l0_ready <= 2'b00;
      end
    end
  end

  assign beat_unity = !(cfg_enable && has_grid && started);

  // Count lines
  // The count stops at 8190 and 8191 in turn, so a line past them keeps its
  // parity and never reads as line 0 or 1 again.
  localparam logic [12:0] LINE_LAST = 13'h1FFF;

  function automatic logic [12:0] line_after(logic [12:0] value);
    return (value == LINE_LAST) ? LINE_LAST - 13'd1 : value + 13'd1;
  endfunction

  logic [12:0] line;

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= 13'd0;
    end else if (accept) begin
      if (pix_in_sof) begin
        line <= 13'd0;
      end else if (after_eol) begin
        line <= line_after(line);
      end
    end
  end

  // Stage 0 register
  logic [31:0] s0_data;
  logic        s0_first;
  logic [1:0]  row_sel_next;

  always_comb begin
    row_sel_next = beat_row_sel;
    if (pix_in_sof) begin
      row_sel_next = {1'b0, swap ? standby_bank : active};
    end else if (after_eol) begin
      row_sel_next = {1'b1, line[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_data <= pix_in_data;
      beat_sof <= pix_in_sof;
      beat_eol <= pix_in_eol;
      s0_first <= line_start;
      beat_row_sel <= row_sel_next;
    end
  end

  assign beat_pixel0 = s0_data[15:0];
  assign beat_pixel1 = s0_data[31:16];

  // Step the horizontal positions
  // The first beat of a line takes lane 1's position from the step as it is in
  // stage 0, so a commit applied with the start of frame reaches that beat.
  logic [24:0] position0;
  logic [24:0] position1;
  logic [24:0] step2;
  logic [24:0] position1_base;
  logic [24:0] sum0;
  logic [24:0] sum1;

  assign step2 = {4'd0, cfg_hstep, 1'b0};
  assign position1_base = s0_first ? {5'd0, cfg_hstep} : position1;
  assign sum0 = position0 + step2;
  assign sum1 = position1_base + step2;

  always_ff @(posedge clk) begin
    if (accept) begin
      if (line_start) begin
        position0 <= 25'd0;
      end else begin
        position0 <= sum0[24] ? HORIZONTAL_END : sum0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !line_start) begin
      position1 <= sum1[24] ? HORIZONTAL_END : sum1;
    end
  end

  assign beat_col0 = position0[24:20];
  assign beat_phase0 = position0[19:14];
  assign beat_col1 = s0_first ? 5'd0 : position1[24:20];
  assign beat_phase1 = s0_first ? cfg_hstep[19:14] : position1[19:14];

  // Track the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (sof_accept) begin
      frame_active <= 1'b1;
    end else if (beat_valid && beat_eol && line == cfg_height - 13'd1) begin
      frame_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_blend_pulse <= 1'b0;
    end else begin
      late_blend_pulse <= sof_accept && blend_busy;
    end
  end

  // Request row setup jobs
  // A line's first beat asks for the next line's row on the edge that accepts
  // it, from the bank that is active after a swap on that edge.
  logic        line_accept;
  logic [12:0] line_next;
  logic        grid_line;
  logic        next_pending;
  logic        next_ready;
  logic        next_ready_next;
  logic        stale_now;
  logic        next_done;
  logic        issue_now;
  logic        issue_next;
  logic        issue_line0;
  logic        line0_wait;
  logic        withdraw;

  assign line_accept = accept && line_start;
  assign line_next = pix_in_sof ? 13'd0 : line_after(line);
  assign grid_line = started_next && (swap || has_grid);
  assign stale_now = sof_accept && job_req && job_kind == JOB_NEXT;
  assign next_done = job_done && job_req && job_kind == JOB_NEXT && !stale_now;
  assign line0_done = job_done && job_req && job_kind == JOB_LINE0;
  assign line0_wait = !commit_change && !bist_clear && finished[standby_bank] && !l0_ready[standby_bank];

  // A waiting line-0 job goes first, so lines that keep row setup busy never
  // starve it. A start of frame withdraws a running next-line job, whose line
  // never comes, so a line waits for at most one other job.
  assign issue_line0 = !job_req && !bist_active && line0_wait;
  assign issue_now = line_accept && grid_line && !job_req && !bist_active && !line0_wait;
  assign issue_next = !job_req && next_pending && !line_accept && !bist_active && !line0_wait;
  assign withdraw = job_req && (job_kind == JOB_LINE0 ? (commit_change || bist_clear) : stale_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_req <= 1'b0;
    end else if (job_req && (job_done || withdraw)) begin
      job_req <= 1'b0;
    end else if (issue_now || issue_next || issue_line0) begin
      job_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_line0) begin
      job_kind <= JOB_LINE0;
      job_line <= 13'd0;
      job_bank <= standby_bank;
      job_row <= 2'd0;
    end else if (issue_now) begin
      job_kind <= JOB_NEXT;
      job_line <= line_after(line_next);
      job_bank <= swap ? standby_bank : active;
      job_row <= {1'b0, line_next[0]};
    end else if (issue_next) begin
      job_kind <= JOB_NEXT;
      job_line <= line_after(line);
      job_bank <= active;
      job_row <= {1'b0, line[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_pending <= 1'b0;
    end else if (line_accept) begin
      next_pending <= grid_line && !issue_now;
    end else if (issue_next) begin
      next_pending <= 1'b0;
    end
  end

  always_comb begin
    next_ready_next = next_ready;
    if (next_done) begin
      next_ready_next = 1'b1;
    end
    if (line_accept) begin
      next_ready_next = !grid_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready <= 1'b0;
    end else begin
      next_ready <= next_ready_next;
    end
  end

  // Registered ready credit
  // Ready leaves reset high: the top masks it with the port enable until reset ends.
  logic after_eol_next;
  logic hold_next;

  assign after_eol_next = accept ? pix_in_eol : after_eol;
  assign hold_next = started_next && after_eol_next && !next_ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_in_ready <= 1'b1;
    end else begin
      pix_in_ready <= (in_flight_next < CAPACITY) && !hold_next && !bist_active;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until the first reset, because registers start at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // Check the credit and the job handshake
  assert property (@(posedge clk) disable iff (rst || !reset_seen) in_flight <= CAPACITY);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(line_accept && !pix_in_sof && job_req && job_kind == JOB_NEXT));
`endif

endmodule
