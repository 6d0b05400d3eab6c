// APB register file

module lsc_apb_regs (
  // APB side
  input  logic                pclk,
  input  logic                prst,
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Core side
  input  logic                clk,
  input  logic                rst,

  // Status
  input  logic                blend_busy,
  input  logic                fetch_busy,
  input  logic                bist_busy,
  input  logic                bist_done_pulse,
  input  logic                bist_pass,
  input  logic                bist_refused_pulse,
  input  logic [13:0]         bist_fail_mask,
  input  logic                active_valid,
  input  logic                swap_ready,
  input  logic                frame_active,
  input  logic                axi_err_pulse,
  input  logic [39:0]         axi_err_addr,
  input  logic [1:0]          axi_err_resp,
  input  logic                late_blend_pulse,
  input  logic                reblend_done_pulse,
  input  logic [15:0]         reblend_cycles,
  input  logic [11:0]         lens_cell,
  input  logic                sof_accept,

  // Working configuration
  output logic                cfg_enable,
  output logic [39:11]        cfg_grid_base,
  output logic [19:0]         cfg_hstep,
  output logic [19:0]         cfg_vstep,
  output logic [12:0]         cfg_height,
  output logic [5:0]          cfg_zoom_count,
  output logic [4:0]          cfg_focus_count,
  output logic [3:0]          cfg_iris_count,
  output logic [32*16-1:0]    cfg_zoom_bp,
  output logic [16*16-1:0]    cfg_focus_bp,
  output logic [8*16-1:0]     cfg_iris_bp,
  output logic                commit_tgl,
  output logic                bist_start_tgl,
  output logic                commit_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_4331;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h005;
  localparam logic [9:0] ADDR_ERR_ADDR = 10'h006;
  localparam logic [9:0] ADDR_ERR_INFO = 10'h007;
  localparam logic [9:0] ADDR_LATE_BLENDS = 10'h008;
  localparam logic [9:0] ADDR_REBLEND = 10'h009;
  localparam logic [9:0] ADDR_LENS_CELL = 10'h00A;
  localparam logic [9:0] ADDR_GRID_LO = 10'h010;
  localparam logic [9:0] ADDR_GRID_HI = 10'h011;
  localparam logic [9:0] ADDR_HSTEP = 10'h012;
  localparam logic [9:0] ADDR_VSTEP = 10'h013;
  localparam logic [9:0] ADDR_HEIGHT = 10'h014;
  localparam logic [9:0] ADDR_BP_COUNT = 10'h015;

  // APB side state
  logic        req_tgl;
  logic        apb_busy;
  logic        apb_done;
  logic        apb_error;
  logic [31:0] apb_read_q;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        core_reset_seen;
  logic        apb_start;
  logic        apb_finish;
  logic        reject;

  // Core side state
  logic        ack_tgl;
  logic        req_sync;
  logic        apb_reset_seen;
  logic        access_valid;
  logic        access_tgl;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] rdata_hold;
  logic        access_take;
  logic [31:0] read_value;

  // Shadow copies
  logic              shadow_enable;
  logic [31:11]      shadow_grid_lo;
  logic [7:0]        shadow_grid_hi;
  logic [19:0]       shadow_hstep;
  logic [19:0]       shadow_vstep;
  logic [12:0]       shadow_height;
  logic [5:0]        shadow_zoom_count;
  logic [4:0]        shadow_focus_count;
  logic [3:0]        shadow_iris_count;
  logic [31:0][15:0] shadow_zoom_bp;
  logic [15:0][15:0] shadow_focus_bp;
  logic [7:0][15:0]  shadow_iris_bp;

  // Working copies
  logic [31:0][15:0] work_zoom_bp;
  logic [15:0][15:0] work_focus_bp;
  logic [7:0][15:0]  work_iris_bp;

  // Status and records
  logic        commit_refused;
  logic        bist_done_sticky;
  logic        bist_refused_sticky;
  logic        err_valid;
  logic [39:0] err_addr;
  logic [1:0]  err_resp;
  logic [15:0] late_blends;
  logic [15:0] reblend_last;

  // Write strobes
  logic [31:0] shadow_wdata;
  logic        write_access;
  logic        write_ctrl;
  logic        write_commit;
  logic        write_bist;
  logic        write_err_info;
  logic        write_late;
  logic        write_grid_lo;
  logic        write_grid_hi;
  logic        write_hstep;
  logic        write_vstep;
  logic        write_height;
  logic        write_bp_count;
  logic [31:0] write_zoom_bp;
  logic [15:0] write_focus_bp;
  logic [7:0]  write_iris_bp;
  logic        commit_request;

  // Commit check and apply
  logic        zoom_count_ok;
  logic        focus_count_ok;
  logic        iris_count_ok;
  logic [30:0] zoom_rising;
  logic [14:0] focus_rising;
  logic [6:0]  iris_rising;
  logic        shadow_ok;
  logic [30:0] zoom_lt;
  logic [14:0] focus_lt;
  logic [6:0]  iris_lt;
  logic [30:0] next_zoom_lt;
  logic [14:0] next_focus_lt;
  logic [6:0]  next_iris_lt;
  logic [15:0] zoom_left;
  logic [15:0] zoom_right;
  logic [15:0] focus_left;
  logic [15:0] focus_right;
  logic [15:0] iris_left;
  logic [15:0] iris_right;
  logic        commit_due;
  logic        commit_apply;
  logic        commit_refuse;

  // Synchronize the core side into pclk
  lsc_sync u_sync_ack (
    .clk(pclk),
    .d(ack_tgl),
    .q(ack_sync)
  );

  lsc_sync u_sync_core_rst (
    .clk(pclk),
    .d(rst),
    .q(core_reset_seen)
  );

  // Start an access on its first access-phase cycle
  assign apb_start = apb_psel && apb_penable && !apb_busy && !apb_done;
  assign apb_finish = apb_busy && (ack_sync == req_tgl);

  // Run the APB side handshake
  always_ff @(posedge pclk) begin
    if (prst) begin
      req_tgl <= core_reset_seen ? 1'b0 : ack_sync;
      apb_busy <= 1'b0;
      apb_done <= 1'b0;
      apb_error <= 1'b0;
      apb_read_q <= '0;
    end else begin
      apb_done <= apb_finish;
      if (apb_start && !core_reset_seen) begin
        req_tgl <= !req_tgl;
        apb_busy <= 1'b1;
      end
      if (apb_finish) begin
        apb_busy <= 1'b0;
        apb_error <= core_reset_seen;
        apb_read_q <= (core_reset_seen || hold_write) ? 32'd0 : rdata_hold;
      end
    end
  end

  // Hold the request while its toggle crosses
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      hold_addr <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // End an access at once while the core is in reset
  // The response comes from registers alone, so no path runs from an APB input to an output.
  assign reject = core_reset_seen && !apb_busy && !apb_done;

  assign apb_prdata = reject ? 32'd0 : apb_read_q;
  assign apb_pready = apb_done || reject;
  assign apb_pslverr = (apb_done && apb_error) || reject;

  // Synchronize the APB side into clk
  lsc_sync u_sync_req (
    .clk(clk),
    .d(req_tgl),
    .q(req_sync)
  );

  lsc_sync u_sync_apb_rst (
    .clk(clk),
    .d(prst),
    .q(apb_reset_seen)
  );

  // Take a request into the core domain
  assign access_take = !rst && !apb_reset_seen && !access_valid && (req_sync != ack_tgl);

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_tgl <= req_sync;
      access_addr <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  // Perform the access one cycle later, then acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      ack_tgl <= req_sync;
    end else begin
      access_valid <= access_take;
      if (access_valid) begin
        ack_tgl <= access_tgl;
      end
    end
  end

  // Decode writes
  assign write_access = access_valid && access_write;
  assign write_ctrl = write_access && (access_addr == ADDR_CTRL);
  assign write_commit = write_access && (access_addr == ADDR_COMMIT);
  assign write_bist = write_access && (access_addr == ADDR_BIST_CTRL);
  assign write_err_info = write_access && (access_addr == ADDR_ERR_INFO);
  assign write_late = write_access && (access_addr == ADDR_LATE_BLENDS);
  assign write_grid_lo = write_access && (access_addr == ADDR_GRID_LO);
  assign write_grid_hi = write_access && (access_addr == ADDR_GRID_HI);
  assign write_hstep = write_access && (access_addr == ADDR_HSTEP);
  assign write_vstep = write_access && (access_addr == ADDR_VSTEP);
  assign write_height = write_access && (access_addr == ADDR_HEIGHT);
  assign write_bp_count = write_access && (access_addr == ADDR_BP_COUNT);
  assign commit_request = write_commit && access_wdata[0];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      write_zoom_bp[k] = write_access && (access_addr == 10'(10'h040 + k));
    end
    for (int k = 0; k < 16; k++) begin
      write_focus_bp[k] = write_access && (access_addr == 10'(10'h060 + k));
    end
    for (int k = 0; k < 8; k++) begin
      write_iris_bp[k] = write_access && (access_addr == 10'(10'h070 + k));
    end
  end

  // Shadow registers
  // Reset loads the data word forced to 0, so the reset shares each register's write enable.
  assign shadow_wdata = rst ? 32'd0 : access_wdata;

  always_ff @(posedge clk) begin
    if (rst || write_ctrl) begin
      shadow_enable <= shadow_wdata[0];
    end
    if (rst || write_grid_lo) begin
      shadow_grid_lo <= shadow_wdata[31:11];
    end
    if (rst || write_grid_hi) begin
      shadow_grid_hi <= shadow_wdata[7:0];
    end
    if (rst || write_hstep) begin
      shadow_hstep <= shadow_wdata[19:0];
    end
    if (rst || write_vstep) begin
      shadow_vstep <= shadow_wdata[19:0];
    end
    if (rst || write_height) begin
      shadow_height <= shadow_wdata[12:0];
    end
    if (rst || write_bp_count) begin
      shadow_zoom_count <= rst ? 6'd1 : access_wdata[5:0];
      shadow_focus_count <= rst ? 5'd1 : access_wdata[12:8];
      shadow_iris_count <= rst ? 4'd1 : access_wdata[19:16];
    end
  end

  // Shadow breakpoints
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (rst || write_zoom_bp[k]) begin
        shadow_zoom_bp[k] <= shadow_wdata[15:0];
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (rst || write_focus_bp[k]) begin
        shadow_focus_bp[k] <= shadow_wdata[15:0];
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (rst || write_iris_bp[k]) begin
        shadow_iris_bp[k] <= shadow_wdata[15:0];
      end
    end
  end

  // Check counts and rising breakpoints
  // Each neighbouring pair of breakpoints keeps its order in a register (zoom_lt[k] is bp[k] < bp[k+1]), computed
  // one cycle ahead: reset clears the flags with the breakpoints, and a write of breakpoint j with value w sets the
  // flags of its two pairs from bp[j-1] < w and w < bp[j+1], the neighbours taken by the write's address. The write
  // strobes, the write data and the reset come from registers, so in every cycle after the first clock edge of
  // reset each flag equals the order of its pair as it stands, and the check below equals the check of the shadow
  // registers. The check then needs no comparator: the working registers' clock gate takes its enable from
  // registers through the count tests and an AND of the flags, rather than through the ten levels of the 16-bit
  // comparisons, whose launch and gate sit far apart in the clock tree (record "Closure", twelfth pass).
  // Simulation checks at the end of the module compare the flags and the check with the shadows in every cycle.
  // The written breakpoint's neighbours
  assign zoom_left = (access_addr[4:0] == 5'd0) ? 16'd0 : shadow_zoom_bp[access_addr[4:0] - 5'd1];
  assign zoom_right = (access_addr[4:0] == 5'd31) ? 16'd0 : shadow_zoom_bp[access_addr[4:0] + 5'd1];
  assign focus_left = (access_addr[3:0] == 4'd0) ? 16'd0 : shadow_focus_bp[access_addr[3:0] - 4'd1];
  assign focus_right = (access_addr[3:0] == 4'd15) ? 16'd0 : shadow_focus_bp[access_addr[3:0] + 4'd1];
  assign iris_left = (access_addr[2:0] == 3'd0) ? 16'd0 : shadow_iris_bp[access_addr[2:0] - 3'd1];
  assign iris_right = (access_addr[2:0] == 3'd7) ? 16'd0 : shadow_iris_bp[access_addr[2:0] + 3'd1];

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      if (rst) next_zoom_lt[k] = 1'b0;
      else if (write_zoom_bp[k]) next_zoom_lt[k] = access_wdata[15:0] < zoom_right;
      else if (write_zoom_bp[k+1]) next_zoom_lt[k] = zoom_left < access_wdata[15:0];
      else next_zoom_lt[k] = zoom_lt[k];
    end
    for (int k = 0; k < 15; k++) begin
      if (rst) next_focus_lt[k] = 1'b0;
      else if (write_focus_bp[k]) next_focus_lt[k] = access_wdata[15:0] < focus_right;
      else if (write_focus_bp[k+1]) next_focus_lt[k] = focus_left < access_wdata[15:0];
      else next_focus_lt[k] = focus_lt[k];
    end
    for (int k = 0; k < 7; k++) begin
      if (rst) next_iris_lt[k] = 1'b0;
      else if (write_iris_bp[k]) next_iris_lt[k] = access_wdata[15:0] < iris_right;
      else if (write_iris_bp[k+1]) next_iris_lt[k] = iris_left < access_wdata[15:0];
      else next_iris_lt[k] = iris_lt[k];
    end
  end

  always_ff @(posedge clk) begin
    zoom_lt <= next_zoom_lt;
    focus_lt <= next_focus_lt;
    iris_lt <= next_iris_lt;
  end

  assign zoom_count_ok = (shadow_zoom_count != 6'd0) && (shadow_zoom_count <= 6'd32);
  assign focus_count_ok = (shadow_focus_count != 5'd0) && (shadow_focus_count <= 5'd16);
  assign iris_count_ok = (shadow_iris_count != 4'd0) && (shadow_iris_count <= 4'd8);

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      zoom_rising[k] = (6'(k + 1) >= shadow_zoom_count) || zoom_lt[k];
    end
    for (int k = 0; k < 15; k++) begin
      focus_rising[k] = (5'(k + 1) >= shadow_focus_count) || focus_lt[k];
    end
    for (int k = 0; k < 7; k++) begin
      iris_rising[k] = (4'(k + 1) >= shadow_iris_count) || iris_lt[k];
    end
  end

  assign shadow_ok = zoom_count_ok && focus_count_ok && iris_count_ok && (&zoom_rising) && (&focus_rising) &&
                     (&iris_rising);

  // Apply at once between frames, else with the next start of frame
  assign commit_due = commit_pending && (!frame_active || sof_accept);
  assign commit_apply = commit_due && shadow_ok;
  assign commit_refuse = commit_due && !shadow_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_refused <= 1'b0;
      commit_tgl <= 1'b0;
    end else begin
      if (commit_due) begin
        commit_pending <= 1'b0;
      end
      if (commit_refuse) begin
        commit_refused <= 1'b1;
      end
      if (commit_apply) begin
        commit_tgl <= !commit_tgl;
      end
      if (commit_request) begin
        commit_pending <= 1'b1;
        commit_refused <= 1'b0;
      end
    end
  end

  // Working registers
  // They copy the shadows throughout reset, so they reach their reset values one cycle after
  // the shadows and need no reset data of their own.
  always_ff @(posedge clk) begin
    if (rst || commit_apply) begin
      cfg_enable <= shadow_enable;
      cfg_grid_base <= {shadow_grid_hi, shadow_grid_lo};
      cfg_hstep <= shadow_hstep;
      cfg_vstep <= shadow_vstep;
      cfg_height <= (shadow_height == 13'd0) ? 13'd1 : shadow_height;
      cfg_zoom_count <= shadow_zoom_count;
      cfg_focus_count <= shadow_focus_count;
      cfg_iris_count <= shadow_iris_count;
      work_zoom_bp <= shadow_zoom_bp;
      work_focus_bp <= shadow_focus_bp;
      work_iris_bp <= shadow_iris_bp;
    end
  end

  assign cfg_zoom_bp = work_zoom_bp;
  assign cfg_focus_bp = work_focus_bp;
  assign cfg_iris_bp = work_iris_bp;

  // BIST start and result flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_tgl <= 1'b0;
      bist_done_sticky <= 1'b0;
      bist_refused_sticky <= 1'b0;
    end else begin
      if (bist_done_pulse) begin
        bist_done_sticky <= 1'b1;
      end
      if (bist_busy) begin
        bist_done_sticky <= 1'b0;
      end
      if (bist_refused_pulse) begin
        bist_refused_sticky <= 1'b1;
      end
      if (write_bist && access_wdata[0]) begin
        bist_start_tgl <= !bist_start_tgl;
        bist_refused_sticky <= 1'b0;
      end
    end
  end

  // Keep the first AXI error until software clears it; a new one wins over the clearing write
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_addr <= '0;
      err_resp <= '0;
    end else begin
      if (write_err_info) begin
        err_valid <= 1'b0;
      end
      if (axi_err_pulse && (!err_valid || write_err_info)) begin
        err_valid <= 1'b1;
        err_addr <= axi_err_addr;
        err_resp <= axi_err_resp;
      end
    end
  end

  // Count late blends
  always_ff @(posedge clk) begin
    if (rst) begin
      late_blends <= '0;
    end else if (write_late) begin
      late_blends <= {15'd0, late_blend_pulse};
    end else if (late_blend_pulse && (late_blends != 16'hFFFF)) begin
      late_blends <= late_blends + 16'd1;
    end
  end

  // Keep the last re-blend time
  always_ff @(posedge clk) begin
    if (rst) begin
      reblend_last <= '0;
    end else if (reblend_done_pulse) begin
      reblend_last <= reblend_cycles;
    end
  end

  // Select read data
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, shadow_enable};
      ADDR_COMMIT: read_value = {31'd0, commit_pending};
      ADDR_STATUS: read_value = {20'd0, frame_active, err_valid, bist_refused_sticky, bist_pass, bist_done_sticky, bist_busy, fetch_busy, blend_busy, swap_ready, active_valid, commit_refused, commit_pending};
      ADDR_BIST_RESULT: read_value = {18'd0, bist_fail_mask};
      ADDR_ERR_ADDR: read_value = err_addr[31:0];
      ADDR_ERR_INFO: read_value = {err_valid, 21'd0, err_resp, err_addr[39:32]};
      ADDR_LATE_BLENDS: read_value = {16'd0, late_blends};
      ADDR_REBLEND: read_value = {16'd0, reblend_last};
      ADDR_LENS_CELL: read_value = {13'd0, lens_cell[2:0], 4'd0, lens_cell[6:3], 3'd0, lens_cell[11:7]};
      ADDR_GRID_LO: read_value = {shadow_grid_lo, 11'd0};
      ADDR_GRID_HI: read_value = {24'd0, shadow_grid_hi};
      ADDR_HSTEP: read_value = {12'd0, shadow_hstep};
      ADDR_VSTEP: read_value = {12'd0, shadow_vstep};
      ADDR_HEIGHT: read_value = {19'd0, shadow_height};
      ADDR_BP_COUNT: read_value = {12'd0, shadow_iris_count, 3'd0, shadow_focus_count, 2'd0, shadow_zoom_count};
      default: read_value = 32'd0;
    endcase
    if (access_addr[9:5] == 5'b00010) begin
      read_value = {16'd0, shadow_zoom_bp[access_addr[4:0]]};
    end
    if (access_addr[9:4] == 6'b000110) begin
      read_value = {16'd0, shadow_focus_bp[access_addr[3:0]]};
    end
    if (access_addr[9:3] == 7'b0001110) begin
      read_value = {16'd0, shadow_iris_bp[access_addr[2:0]]};
    end
  end

  // Hold read data while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      rdata_hold <= read_value;
    end
  end

`ifndef SYNTHESIS
  // Hold the check until the first reset, because registers start at random
  logic reset_seen;
  logic [30:0] now_zoom_rising;
  logic [14:0] now_focus_rising;
  logic [6:0]  now_iris_rising;
  logic        now_ok;
  logic [30:0] now_zoom_lt;
  logic [14:0] now_focus_lt;
  logic [6:0]  now_iris_lt;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // The check of the shadow registers as they stand, which the check from the flags must equal in every cycle
  always_comb begin
    for (int k = 0; k < 31; k++) begin
      now_zoom_rising[k] = (6'(k + 1) >= shadow_zoom_count) || (shadow_zoom_bp[k] < shadow_zoom_bp[k+1]);
    end
    for (int k = 0; k < 15; k++) begin
      now_focus_rising[k] = (5'(k + 1) >= shadow_focus_count) || (shadow_focus_bp[k] < shadow_focus_bp[k+1]);
    end
    for (int k = 0; k < 7; k++) begin
      now_iris_rising[k] = (4'(k + 1) >= shadow_iris_count) || (shadow_iris_bp[k] < shadow_iris_bp[k+1]);
    end
    now_ok = (shadow_zoom_count != 6'd0) && (shadow_zoom_count <= 6'd32) && (shadow_focus_count != 5'd0) &&
             (shadow_focus_count <= 5'd16) && (shadow_iris_count != 4'd0) && (shadow_iris_count <= 4'd8) &&
             (&now_zoom_rising) && (&now_focus_rising) && (&now_iris_rising);
  end

  assert property (@(posedge clk) disable iff (!reset_seen) shadow_ok == now_ok);

  // And each pair's order flag equals the order of the pair as it stands
  always_comb begin
    for (int k = 0; k < 31; k++) now_zoom_lt[k] = shadow_zoom_bp[k] < shadow_zoom_bp[k+1];
    for (int k = 0; k < 15; k++) now_focus_lt[k] = shadow_focus_bp[k] < shadow_focus_bp[k+1];
    for (int k = 0; k < 7; k++) now_iris_lt[k] = shadow_iris_bp[k] < shadow_iris_bp[k+1];
  end

  assert property (@(posedge clk) disable iff (!reset_seen)
    zoom_lt == now_zoom_lt && focus_lt == now_focus_lt && iris_lt == now_iris_lt);
`endif

endmodule
