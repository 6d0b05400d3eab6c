// Row setup

module lsc_row_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic [19:0]        cfg_vstep,
  input  logic               job_req,
  input  logic               job_kind,
  input  logic [12:0]        job_line,
  input  logic               job_bank,
  input  logic [1:0]         job_row,
  input  logic [2*64-1:0]    wb_rdata,
  output logic               wake,
  output logic               busy,
  output logic               job_done,
  output logic [1:0]         wb_ce,
  output logic [7:0]         wb_addr,
  output logic [17*2*16-1:0] row_a,
  output logic [17*2*16-1:0] row_b,
  output logic [17*2*16-1:0] row_l0_0,
  output logic [17*2*16-1:0] row_l0_1
);

  localparam logic        JOB_LINE0 = 1'b1;
  localparam logic [23:0] VERTICAL_END = 24'hC0_0000;
  localparam logic [4:0]  COLUMN_LAST = 5'd16;

  // Catmull-Rom weight table
  // An entry holds -W0, W1, W2 and -W3; W0 and W3 are never positive at any phase.
  function automatic logic [42:0] weight_entry(int phase);
    int n0;
    int n2;
    int n3;
    int w0;
    int w1;
    int w2;
    int w3;
    logic [8:0] outer0;
    logic [12:0] inner1;
    logic [11:0] inner2;
    logic [8:0] outer3;
    n0 = -phase * phase * phase + 128 * phase * phase - 4096 * phase;
    n2 = -3 * phase * phase * phase + 256 * phase * phase + 4096 * phase;
    n3 = phase * phase * phase - 64 * phase * phase;
    w0 = (n0 + 64) >>> 7;
    w2 = (n2 + 64) >>> 7;
    w3 = (n3 + 64) >>> 7;
    w1 = 4096 - w0 - w2 - w3;
    outer0 = 9'(-w0);
    inner1 = 13'(w1);
    inner2 = 12'(w2);
    outer3 = 9'(-w3);
    return {outer3, inner2, inner1, outer0};
  endfunction

  function automatic logic [64*43-1:0] weight_table();
    logic [64*43-1:0] table_bits;
    for (int p = 0; p < 64; p++) begin
      table_bits[43*p +: 43] = weight_entry(p);
    end
    return table_bits;
  endfunction

  // Word address of grid row clamp(index - 1, 0, 12), column 0
  function automatic logic [16*8-1:0] row_base_table();
    logic [16*8-1:0] table_bits;
    int grid_row;
    for (int index = 0; index < 16; index++) begin
      grid_row = index - 1;
      if (grid_row < 0) begin
        grid_row = 0;
      end
      if (grid_row > 12) begin
        grid_row = 12;
      end
      table_bits[8*index +: 8] = 8'(grid_row * 17);
    end
    return table_bits;
  endfunction

  localparam logic [64*43-1:0] WEIGHTS = weight_table();
  localparam logic [16*8-1:0]  ROW_BASE = row_base_table();

  // Accept, finish or abort a job
  // The stream withdraws a request to abort its job; the cycle after job_done
  // ignores the request, which the stream lowers on that edge.
  logic start;
  logic abort;
  logic finish;
  logic kind;
  logic bank;
  logic row_select;
  logic parity;

  assign start = job_req && !busy && !job_done;
  assign abort = busy && !job_req;
  assign wake = job_req || busy || job_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= finish && !abort;
      if (start) begin
        busy <= 1'b1;
      end else if (abort || finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      kind <= job_kind;
      bank <= job_bank;
      row_select <= job_row[0];
      parity <= job_line[0];
    end
  end

  // Locate the line
  // Next-line jobs come for lines 1, 2, 3 and on within a frame, so a line's
  // position is the last one plus VSTEP, which equals the saturated product
  // because the position saturates at 12 cells. Line 0 is at position 0.
  logic [3:0]  center_row;
  logic [5:0]  phase;
  logic [23:0] last_position;
  logic [23:0] step_base;
  logic [24:0] partial;
  logic [23:0] position_next;
  logic [12:0] last_line;

  assign step_base = (job_line == 13'd1) ? 24'd0 : last_position;
  assign partial = {1'b0, step_base} + 25'(cfg_vstep);
  assign position_next = (partial >= 25'(VERTICAL_END)) ? VERTICAL_END : partial[23:0];

  always_ff @(posedge clk) begin
    if (start) begin
      center_row <= (job_kind == JOB_LINE0) ? 4'd0 : position_next[23:20];
      phase <= (job_kind == JOB_LINE0) ? 6'd0 : position_next[19:14];
    end
  end

  always_ff @(posedge clk) begin
    if (start && job_kind != JOB_LINE0) begin
      last_position <= position_next;
      last_line <= job_line;
    end
  end

  // Issue four row reads a column
  logic       reading;
  logic [4:0] read_col;
  logic [1:0] read_tap;
  logic       issue_valid;
  logic [4:0] issue_col;
  logic [1:0] issue_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (read_col == COLUMN_LAST && read_tap == 2'd3) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_col <= 5'd0;
      read_tap <= 2'd0;
    end else if (reading) begin
      read_tap <= read_tap + 2'd1;
      if (read_tap == 2'd3) begin
        read_col <= read_col + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ce <= 2'b00;
      issue_valid <= 1'b0;
    end else if (abort) begin
      wb_ce <= 2'b00;
      issue_valid <= 1'b0;
    end else begin
      wb_ce <= {reading && bank, reading && !bank};
      issue_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      wb_addr <= ROW_BASE[8*(center_row + 4'(read_tap)) +: 8] + 8'(read_col);
      issue_col <= read_col;
      issue_tap <= read_tap;
    end
  end

  // Follow the read through the macro
  logic       fetch_valid;
  logic [4:0] fetch_col;
  logic [1:0] fetch_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (abort) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fetch_col <= issue_col;
      fetch_tap <= issue_tap;
    end
  end

  // Capture the two channels of the line's parity and the tap's signed weight
  logic [42:0]        weight_set;
  logic [12:0]        tap_weight;
  logic               data_valid;
  logic [15:0]        data_gain [2];
  logic signed [13:0] data_weight;
  logic               data_first;
  logic               data_last;
  logic [4:0]         data_col;

  assign weight_set = WEIGHTS[43*phase +: 43];

  always_comb begin
    case (fetch_tap)
      2'd0: tap_weight = {4'd0, weight_set[8:0]};
      2'd1: tap_weight = weight_set[21:9];
      2'd2: tap_weight = {1'b0, weight_set[33:22]};
      default: tap_weight = {4'd0, weight_set[42:34]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else if (abort) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      data_gain[0] <= wb_rdata[64*bank + 32*parity +: 16];
      data_gain[1] <= wb_rdata[64*bank + 32*parity + 16 +: 16];
      data_weight <= (fetch_tap == 2'd0 || fetch_tap == 2'd3) ? -$signed({1'b0, tap_weight}) : $signed({1'b0, tap_weight});
      data_first <= fetch_tap == 2'd0;
      data_last <= fetch_tap == 2'd3;
      data_col <= fetch_col;
    end
  end

  // Multiply gains by the weight, split at weight bit 7
  logic               partial_valid;
  logic [22:0]        partial_low [2];
  logic signed [22:0] partial_high [2];
  logic               partial_first;
  logic               partial_last;
  logic [4:0]         partial_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else if (abort) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        partial_low[lane] <= data_gain[lane] * data_weight[6:0];
        partial_high[lane] <= $signed({1'b0, data_gain[lane]}) * $signed(data_weight[13:7]);
      end
      partial_first <= data_first;
      partial_last <= data_last;
      partial_col <= data_col;
    end
  end

  logic               product_valid;
  logic signed [29:0] product [2];
  logic               product_first;
  logic               product_last;
  logic [4:0]         product_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (abort) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        product[lane] <= (30'(partial_high[lane]) <<< 7) + $signed({7'd0, partial_low[lane]});
      end
      product_first <= partial_first;
      product_last <= partial_last;
      product_col <= partial_col;
    end
  end

  // Accumulate four taps, starting from the rounding constant
  logic               sum_valid;
  logic signed [30:0] sum [2];
  logic signed [30:0] base [2];
  logic [4:0]         sum_col;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      base[lane] = product_first ? 31'sd2048 : sum[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        sum[lane] <= base[lane] + 31'(product[lane]);
      end
      sum_col <= product_col;
    end
  end

  assign finish = sum_valid && sum_col == COLUMN_LAST;

  // Round and clamp into a row entry
  logic [31:0] entry;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (sum[lane][30]) begin
        entry[16*lane +: 16] = 16'd0;
      end else if (sum[lane][29:28] != 2'd0) begin
        entry[16*lane +: 16] = 16'hFFFF;
      end else begin
        entry[16*lane +: 16] = sum[lane][27:12];
      end
    end
  end

  // Write the column into the job's row
  logic [3:0] write_row;

  assign write_row[0] = sum_valid && kind == JOB_LINE0 && !bank;
  assign write_row[1] = sum_valid && kind == JOB_LINE0 && bank;
  assign write_row[2] = sum_valid && kind != JOB_LINE0 && !row_select;
  assign write_row[3] = sum_valid && kind != JOB_LINE0 && row_select;

  for (genvar col = 0; col < 17; col++) begin : g_column
    always_ff @(posedge clk) begin
      if (write_row[0] && sum_col == 5'(col)) begin
        row_l0_0[32*col +: 32] <= entry;
      end
      if (write_row[1] && sum_col == 5'(col)) begin
        row_l0_1[32*col +: 32] <= entry;
      end
      if (write_row[2] && sum_col == 5'(col)) begin
        row_a[32*col +: 32] <= entry;
      end
      if (write_row[3] && sum_col == 5'(col)) begin
        row_b[32*col +: 32] <= entry;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until the first reset, because registers start at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // Check the request handshake and the line sequence
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(wb_ce != 2'b00 && !busy));
  // The stream's line count stops at 8190 and 8191 in turn
  logic [12:0] line_expected;

  assign line_expected = (last_line == 13'h1FFF) ? 13'h1FFE : last_line + 13'd1;

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(start && job_kind != JOB_LINE0 && job_line > 13'd1 && job_line != line_expected));
`endif

endmodule
