// Yardang-LSC testbench

`timescale 1ns/1ps

module yardang_lsc_tb;
  import lsc_tb_pkg::*;

  localparam int MAX_CAND = 256;
  localparam int UNITY = -1;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // Pixel ports
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [31:0] pix_in_data = '0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic pix_out_valid;
  logic pix_out_ready = 1'b0;
  logic [31:0] pix_out_data;
  logic pix_out_sof;
  logic pix_out_eol;

  // AXI read channels
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // Lens port
  logic lens_valid = 1'b0;
  logic [15:0] lens_zoom = '0;
  logic [15:0] lens_focus = '0;
  logic [15:0] lens_iris = '0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = 4'hF;
  logic [2:0] apb_pprot = 3'b000;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  yardang_lsc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .lens_valid(lens_valid),
    .lens_zoom(lens_zoom),
    .lens_focus(lens_focus),
    .lens_iris(lens_iris),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  real hold_ns = 0.1;

  lsc_tb_axi_slave u_dram (
    .clk(clk),
    .rst_n(rst_n),
    .hold_ns(hold_ns),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  // Clocks

  real period_ns = 0.943;
  real clk_high_ns = 0.0;
  real clk_low_ns = 0.0;
  real pclk_hold_ns = 1.0;
  bit clocks_ready = 1'b0;
  string test_name = "full_load";
  string case_root = "tests/cases";
  int unsigned seed = 1;

  // Read the run's arguments and start the core clock
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    hold_ns = real'(period_ps / 8) / 1000.0;
    rng_seed(seed);
    build_weights();
    clocks_ready = 1'b1;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Run the APB clock at 10 ns with an offset, so its edges drift against clk
  initial begin
    #3.217;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // Register and lens model

  bit [31:0] shadow [1024];
  bit [31:0] working [1024];
  bit model_commit_pending = 0;
  bit model_commit_refused = 0;
  int lens_held [3];
  bit lens_seen = 0;
  int model_lens_cell = 0;

  // Candidate grids: the blends of every lens position the block may show
  int unsigned cand_gain [MAX_CAND][GRID_GAINS];
  bit cand_forbidden [MAX_CAND];
  int cand_count = 0;
  int cand_fence = 0;
  bit verbose = 1'b1;

  // Grid sets of frames at the output
  int prev_set [$];
  int last_frame_set [$];
  int grid_changes = 0;

  // Case files
  bit case_active = 0;
  bit [33:0] case_expect [$];
  bit [43:0] case_regs [0:4095];
  bit [163:0] case_dram [0:16383];
  bit [47:0] case_lens [0:1023];
  bit [33:0] case_in [0:65535];
  bit [33:0] case_out [0:65535];

  function automatic void model_registers_reset();
    for (int a = 0; a < 1024; a++) begin
      shadow[a] = reg_reset_value(12'(a * 4));
      working[a] = reg_reset_value(12'(a * 4));
    end
    model_commit_pending = 1'b0;
    model_commit_refused = 1'b0;
  endfunction

  function automatic bit [31:0] work_reg(bit [11:0] addr);
    return working[addr >> 2];
  endfunction

  function automatic bit work_enable();
    return working[REG_CTRL >> 2][0];
  endfunction

  function automatic longint base_of(bit [31:0] lo, bit [31:0] hi);
    return (longint'(hi[7:0]) << 32) | longint'({lo[31:11], 11'b0});
  endfunction

  function automatic longint work_base();
    return base_of(working[REG_GRID_BASE_LO >> 2], working[REG_GRID_BASE_HI >> 2]);
  endfunction

  function automatic int work_height();
    int h;
    h = int'(working[REG_HEIGHT >> 2][12:0]);
    return h == 0 ? 1 : h;
  endfunction

  // Check the shadow configuration that a commit would copy
  function automatic bit shadow_config_valid();
    bit [31:0] counts;
    int zc;
    int fc;
    int ic;
    counts = shadow[REG_BP_COUNT >> 2];
    zc = int'(counts[5:0]);
    fc = int'(counts[12:8]);
    ic = int'(counts[19:16]);
    if (zc < 1 || zc > 32 || fc < 1 || fc > 16 || ic < 1 || ic > 8) return 1'b0;
    for (int k = 0; k + 1 < zc; k++) begin
      if (shadow[(REG_ZOOM_BP >> 2) + k][15:0] >= shadow[(REG_ZOOM_BP >> 2) + k + 1][15:0]) return 1'b0;
    end
    for (int k = 0; k + 1 < fc; k++) begin
      if (shadow[(REG_FOCUS_BP >> 2) + k][15:0] >= shadow[(REG_FOCUS_BP >> 2) + k + 1][15:0]) return 1'b0;
    end
    for (int k = 0; k + 1 < ic; k++) begin
      if (shadow[(REG_IRIS_BP >> 2) + k][15:0] >= shadow[(REG_IRIS_BP >> 2) + k + 1][15:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Publish the working table to the AXI address check
  function automatic void axi_table_update();
    bit [31:0] counts;
    counts = work_reg(REG_BP_COUNT);
    axi_base[1] = axi_base[0];
    axi_zoom_count[1] = axi_zoom_count[0];
    axi_focus_count[1] = axi_focus_count[0];
    axi_iris_count[1] = axi_iris_count[0];
    axi_base[0] = work_base();
    axi_zoom_count[0] = int'(counts[5:0]);
    axi_focus_count[0] = int'(counts[12:8]);
    axi_iris_count[0] = int'(counts[19:16]);
  endfunction

  // The block may fetch from a committed table before the model applies the commit
  function automatic void axi_shadow_update();
    bit [31:0] counts;
    counts = shadow[REG_BP_COUNT >> 2];
    axi_base[2] = base_of(shadow[REG_GRID_BASE_LO >> 2], shadow[REG_GRID_BASE_HI >> 2]);
    axi_zoom_count[2] = int'(counts[5:0]);
    axi_focus_count[2] = int'(counts[12:8]);
    axi_iris_count[2] = int'(counts[19:16]);
  endfunction

  // Track the lens against the working breakpoints
  function automatic void track(input int position [3], output int lo [3], output int hi [3],
                                output int t [3]);
    bit [31:0] counts;
    int bp [32];
    int count [3];
    counts = work_reg(REG_BP_COUNT);
    count[0] = int'(counts[5:0]);
    count[1] = int'(counts[12:8]);
    count[2] = int'(counts[19:16]);
    for (int axis = 0; axis < 3; axis++) begin
      int first;
      first = axis == 0 ? (REG_ZOOM_BP >> 2) : (axis == 1 ? (REG_FOCUS_BP >> 2) : (REG_IRIS_BP >> 2));
      for (int k = 0; k < 32; k++) bp[k] = 0;
      for (int k = 0; k < count[axis]; k++) bp[k] = int'(working[first + k][15:0]);
      axis_track(position[axis], count[axis], bp, lo[axis], hi[axis], t[axis]);
    end
  endfunction

  // Blend the eight corners of the held lens position into a new candidate
  function automatic void add_candidate(string reason);
    int lo [3];
    int hi [3];
    int t [3];
    int weight [8];
    longint address [8];
    int unsigned gains [GRID_GAINS];
    int corner [8][GRID_GAINS];
    int slot;
    bit same;
    track(lens_held, lo, hi, t);
    model_lens_cell = (lo[0] & 31) | ((lo[1] & 15) << 8) | ((lo[2] & 7) << 16);
    for (int c = 0; c < 8; c++) begin
      int z;
      int f;
      int i;
      z = c[2] ? hi[0] : lo[0];
      f = c[1] ? hi[1] : lo[1];
      i = c[0] ? hi[2] : lo[2];
      weight[c] = corner_weight(c, t[0], t[1], t[2]);
      address[c] = work_base() + longint'((z * 16 + f) * 8 + i) * 2048;
      for (int b = 0; b < GRID_BEATS; b++) begin
        bit [127:0] beat;
        beat = dram_beat((address[c] >> 4) + b);
        for (int half = 0; half < 2; half++) begin
          if (2 * b + half < GRID_NODES) begin
            for (int k = 0; k < 4; k++) corner[c][(2 * b + half) * 4 + k] = int'(beat[64 * half + 16 * k +: 16]);
          end
        end
      end
    end
    for (int g = 0; g < GRID_GAINS; g++) begin
      longint sum;
      longint r;
      sum = 0;
      for (int c = 0; c < 8; c++) sum += longint'(weight[c]) * corner[c][g];
      r = (sum + 2048) >> 12;
      gains[g] = r > 65535 ? 65535 : int'(r);
    end

    // Skip a grid equal to the newest one of the same configuration
    if (cand_count > cand_fence) begin
      same = 1'b1;
      slot = (cand_count - 1) % MAX_CAND;
      for (int g = 0; g < GRID_GAINS; g++) begin
        if (cand_gain[slot][g] != gains[g]) same = 1'b0;
      end
      if (same) return;
    end
    slot = cand_count % MAX_CAND;
    for (int g = 0; g < GRID_GAINS; g++) cand_gain[slot][g] = gains[g];
    cand_forbidden[slot] = 1'b0;
    if (verbose) begin
      $display("%0t ns: candidate %0d (%s) lens %h %h %h cell %0d/%0d/%0d t %0d/%0d/%0d", $realtime, cand_count,
               reason, lens_held[0], lens_held[1], lens_held[2], lo[0], lo[1], lo[2], t[0], t[1], t[2]);
    end
    cand_count++;
  endfunction

  // Apply a commit to the model
  function automatic void model_commit_apply();
    if (!shadow_config_valid()) begin
      model_commit_refused = 1'b1;
      model_commit_pending = 1'b0;
      return;
    end
    for (int a = 0; a < 1024; a++) working[a] = shadow[a];
    model_commit_pending = 1'b0;
    axi_table_update();
    axi_new_epoch(60.0);
    cand_fence = cand_count;
    if (lens_seen) add_candidate("commit");
  endfunction

  function automatic void model_lens(int z, int f, int i);
    lens_held[0] = z;
    lens_held[1] = f;
    lens_held[2] = i;
    lens_seen = 1'b1;
    add_candidate("lens");
  endfunction

  // Return the newest candidate that the block may show, or unity
  function automatic int latest_candidate();
    for (int j = cand_count - 1; j >= cand_fence && j >= cand_count - MAX_CAND; j--) begin
      if (!cand_forbidden[j % MAX_CAND]) return j;
    end
    if (prev_set.size() > 0 && prev_set[0] != UNITY) return prev_set[0];
    return UNITY;
  endfunction

  function automatic void forbid_candidate(int j);
    cand_forbidden[j % MAX_CAND] = 1'b1;
  endfunction

  // Pixel model

  typedef struct {
    int hstep;
    int vstep;
    bit enable;
    bit presof;
    int top;
    int fence;
  } frame_desc_t;

  typedef struct {
    bit [31:0] data;
    bit sof;
    bit eol;
    longint accepted;
    int frame;
    int x;
    int y;
  } in_beat_t;

  frame_desc_t frame_desc [int];
  in_beat_t in_queue [$];

  // Expected lane output for candidate j
  function automatic int lane_expect(int j, int x, int y, int lane, int hstep, int vstep, int pixel);
    int cv;
    int pv;
    int ch;
    int ph;
    int k;
    int slot;
    int row_value [4];
    int tap [4];
    if (j == UNITY) return pixel;
    slot = j % MAX_CAND;
    axis_position(y, vstep, V_CELLS, cv, pv);
    axis_position(x, hstep, H_CELLS, ch, ph);
    k = 2 * (y % 2) + lane;
    for (int h = 0; h < 4; h++) begin
      int col;
      col = clamp_node(ch - 1 + h, H_CELLS);
      for (int v = 0; v < 4; v++) begin
        int row;
        row = clamp_node(cv - 1 + v, V_CELLS);
        tap[v] = int'(cand_gain[slot][(row * GRID_COLS + col) * 4 + k]);
      end
      row_value[h] = cubic(tap[0], tap[1], tap[2], tap[3], pv);
    end
    return apply_gain(pixel, cubic(row_value[0], row_value[1], row_value[2], row_value[3], ph));
  endfunction

  function automatic bit [31:0] beat_expect(int j, in_beat_t b, frame_desc_t d);
    bit [31:0] r;
    for (int lane = 0; lane < 2; lane++) begin
      r[16 * lane +: 16] = 16'(lane_expect(j, b.x + lane, b.y, lane, d.hstep, d.vstep, int'(b.data[16 * lane +: 16])));
    end
    return r;
  endfunction

  // Core-domain monitor: resets, input beats, output checks, latency

  longint cycle = 0;
  bit core_reset_acted = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_window = 0;
  bit in_fire = 0;
  int sof_count = 0;
  int accepted_beats = 0;
  longint last_accept = 0;
  longint last_boundary = 0;
  longint last_stall_count = 0;
  longint last_sof_cycle = 0;
  longint line_first_cycle = 0;
  bit line_open = 0;
  int line_gap_max = 0;

  // Input frame state, as the block sees it
  int in_frame = -1;
  int in_x = 0;
  int in_y = 0;
  bit in_frame_active = 0;
  int in_frame_height = 0;
  int next_frame_id = 0;

  // Output frame state
  int out_frame = -1;
  int out_set [$];
  bit out_frame_failed = 0;
  int out_frame_beats = 0;
  int frames_checked = 0;
  int frames_failed = 0;
  int output_beats = 0;
  bit out_holding = 0;
  bit [33:0] out_held = '0;

  // Latency over beats that met no back-pressure
  longint last_ready_low = -1;
  int latency_min = 1000000;
  int latency_max = -1;
  int latency_beats = 0;
  longint out_first_seen = 0;

  function automatic bit set_has(int set [$], int j);
    foreach (set[i]) begin
      if (set[i] == j) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string set_text(int set [$]);
    string s;
    s = "";
    foreach (set[i]) begin
      if (i > 0) s = {s, ","};
      if (set[i] == UNITY) s = {s, "unity"};
      else s = {s, $sformatf("c%0d", set[i])};
      if (i >= 6) begin
        s = {s, ",..."};
        break;
      end
    end
    return s;
  endfunction

  // Open a frame at the output: the grids it may use
  function automatic void out_frame_begin(int id);
    frame_desc_t d;
    int newest_prev;
    int lo;
    d = frame_desc[id];
    out_frame = id;
    out_frame_failed = 1'b0;
    out_frame_beats = 0;
    out_set.delete();
    if (d.presof || !d.enable) begin
      out_set.push_back(UNITY);
      return;
    end
    newest_prev = UNITY;
    foreach (prev_set[i]) begin
      out_set.push_back(prev_set[i]);
      if (prev_set[i] > newest_prev) newest_prev = prev_set[i];
    end

    // R3 held blend: a frame may use its predecessor's grid or a newer one, never an older one
    lo = newest_prev + 1;
    if (d.fence > lo) lo = d.fence;
    if (lo < d.top - MAX_CAND) bench_error("bench: candidate ring too small");
    for (int j = lo; j < d.top; j++) begin
      if (!cand_forbidden[j % MAX_CAND]) out_set.push_back(j);
    end
  endfunction

  function automatic void out_frame_end();
    frame_desc_t d;
    if (out_frame < 0) return;
    d = frame_desc[out_frame];
    if (!out_frame_failed && d.enable && !d.presof) begin
      bit common;
      common = 1'b0;
      foreach (out_set[i]) begin
        if (set_has(prev_set, out_set[i])) common = 1'b1;
      end
      if (!common) grid_changes++;
      prev_set = out_set;
    end
    last_frame_set = out_set;
    frames_checked++;
    if (out_frame_failed) frames_failed++;
    if (verbose) begin
      $display("%0t ns: frame %0d done, %0d beats, %s, grid %s", $realtime, out_frame, out_frame_beats,
               d.presof ? "before first sof" : (d.enable ? "enabled" : "disabled"),
               out_frame_failed ? "MISMATCH" : set_text(out_set));
    end
    frame_desc.delete(out_frame);
    out_frame = -1;
  endfunction

  // Check one output beat against its input beat and the frame's candidates
  function automatic void check_beat(in_beat_t b, bit [31:0] data, bit sof, bit eol);
    frame_desc_t d;
    int keep [$];
    output_beats++;
    if (sof != b.sof || eol != b.eol) begin
      bench_error($sformatf("output beat of frame %0d line %0d x %0d: markers sof %b eol %b, expected %b %b",
                            b.frame, b.y, b.x, sof, eol, b.sof, b.eol));
    end
    if (b.frame != out_frame) begin
      out_frame_end();
      out_frame_begin(b.frame);
    end
    out_frame_beats++;
    if (out_frame_failed) return;
    d = frame_desc[b.frame];
    foreach (out_set[i]) begin
      if (beat_expect(out_set[i], b, d) == data) keep.push_back(out_set[i]);
    end
    if (keep.size() == 0) begin
      string s;
      s = "";
      foreach (out_set[i]) begin
        if (i < 4) s = {s, $sformatf(" %s=%h", out_set[i] == UNITY ? "unity" : $sformatf("c%0d", out_set[i]),
                                     beat_expect(out_set[i], b, d))};
      end
      bench_error($sformatf("frame %0d line %0d x %0d: output %h (input %h) matches no grid of the frame;%s",
                            b.frame, b.y, b.x, data, b.data, s));
      out_frame_failed = 1'b1;
      return;
    end
    out_set = keep;
  endfunction

  // Clear the model at the edge where the core logic enters reset
  function automatic void model_core_reset();
    out_frame_end();
    in_queue.delete();
    in_frame = -1;
    in_frame_active = 1'b0;
    out_holding = 1'b0;
    model_registers_reset();
    axi_table_update();
    axi_table_update();
    axi_shadow_update();
    axi_new_epoch(0.0);
    lens_seen = 1'b0;
    model_lens_cell = 0;
    prev_set.delete();
    prev_set.push_back(UNITY);
    cand_fence = cand_count;
  endfunction

  // Start an input frame at an accepted beat
  function automatic void in_frame_begin(bit presof);
    frame_desc_t d;
    int fence_before;
    fence_before = cand_fence;

    // S3 a commit pending in a frame shorter than HEIGHT applies from this start of frame on
    if (!presof && model_commit_pending) model_commit_apply();
    d.hstep = int'(work_reg(REG_HSTEP));
    d.vstep = int'(work_reg(REG_VSTEP));
    d.enable = work_enable();
    d.presof = presof;
    d.top = cand_count;
    d.fence = fence_before;
    in_frame = next_frame_id;
    next_frame_id++;
    frame_desc[in_frame] = d;
    in_x = 0;
    in_y = 0;
  endfunction

  always @(posedge clk) begin
    int low_now;
    int high_now;
    bit window;
    low_now = rst_n ? 0 : core_low_edges + 1;
    high_now = rst_n ? core_high_edges + 1 : 0;
    core_low_edges <= low_now;
    core_high_edges <= high_now;
    cycle <= cycle + 1;

    // R8 S5 handshake outputs stay low while the logic behind them is in reset
    window = low_now >= 3 || (high_now >= 1 && high_now <= 3);
    core_window <= low_now >= 1 || (high_now >= 1 && high_now <= 3);
    if (low_now == 3) begin
      model_core_reset();
      core_reset_acted = 1'b1;
    end
    if (window) begin
      if (pix_in_ready !== 1'b0) bench_error("pix_in_ready high while the core is in reset");
      if (pix_out_valid !== 1'b0) bench_error("pix_out_valid high while the core is in reset");
      if (m_axi_arvalid !== 1'b0) bench_error("m_axi_arvalid high while the core is in reset");
      if (m_axi_rready !== 1'b0) bench_error("m_axi_rready high while the core is in reset");
    end
    in_fire <= 1'b0;

    // Judge no output before the first reset has acted
    if (!window && core_reset_acted) begin
      // Lens reports, ignored while the core is in reset
      if (lens_valid && low_now == 0 && high_now > 3) model_lens(int'(lens_zoom), int'(lens_focus), int'(lens_iris));

      // Input beats
      if (pix_in_valid && pix_in_ready === 1'b1) begin
        in_beat_t b;
        in_fire <= 1'b1;
        accepted_beats++;
        last_accept = cycle;
        // Time each line from its first beat to the next line's first beat
        if (pix_in_sof) begin
          line_open = 1'b0;
        end else if (in_x == 0 && line_open && int'(cycle - line_first_cycle) > line_gap_max) begin
          line_gap_max = int'(cycle - line_first_cycle);
        end
        if (in_x == 0 || pix_in_sof) begin
          line_first_cycle = cycle;
          line_open = 1'b1;
        end
        if (pix_in_sof) begin
          in_frame_begin(1'b0);
          in_frame_active = 1'b1;
          in_frame_height = work_height();
          sof_count++;
          last_boundary = cycle;
          last_sof_cycle = cycle;
        end else if (in_frame < 0) begin
          // M10 beats before the first start of frame get unity gain
          in_frame_begin(1'b1);
        end
        b.data = pix_in_data;
        b.sof = pix_in_sof;
        b.eol = pix_in_eol;
        b.accepted = cycle;
        b.frame = in_frame;
        b.x = in_x;
        b.y = in_y;
        in_queue.push_back(b);
        if (pix_in_eol) begin
          in_x = 0;
          in_y++;
          if (in_frame_active && in_y >= in_frame_height) begin
            in_frame_active = 1'b0;
            last_boundary = cycle;

            // S3 a commit pending during the frame applies when the frame ends
            if (model_commit_pending) model_commit_apply();
          end
        end else begin
          in_x += 2;
        end
      end else if (pix_in_valid && pix_in_ready !== 1'b1) begin
        last_stall_count++;
      end

      // Output beats: hold while not taken, then match the model
      if (pix_out_valid === 1'b1) begin
        if (out_holding && out_held != {pix_out_sof, pix_out_eol, pix_out_data}) begin
          bench_error($sformatf("pix_out_data changed from %h to %h while waiting for pix_out_ready",
                                out_held, {pix_out_sof, pix_out_eol, pix_out_data}));
        end
        if (!out_holding) out_first_seen = cycle;
        if (pix_out_ready) begin
          in_beat_t b;
          out_holding = 1'b0;
          if (in_queue.size() == 0) begin
            bench_error($sformatf("output beat %h with no input beat outstanding", pix_out_data));
          end else begin
            bit clean;
            b = in_queue.pop_front();
            check_beat(b, pix_out_data, pix_out_sof, pix_out_eol);

            // M9 latency counts beats with pix_out_ready high from acceptance until they leave
            clean = last_ready_low < b.accepted;
            if (clean) begin
              int latency;
              latency = int'(out_first_seen - b.accepted);
              latency_beats++;
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
            end
          end
        end else begin
          out_holding = 1'b1;
          out_held = {pix_out_sof, pix_out_eol, pix_out_data};
        end
      end else if (out_holding) begin
        bench_error("pix_out_valid fell before the beat was taken");
        out_holding = 1'b0;
      end
      if (!pix_out_ready) last_ready_low = cycle;
    end
  end

  // APB-domain monitor

  int apb_low_edges = 0;
  int apb_high_edges = 1000;
  bit apb_done = 0;
  bit [31:0] apb_done_data = '0;
  bit apb_done_error = 0;
  int apb_access_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    int low_now;
    int high_now;
    bit window;
    low_now = presetn ? 0 : apb_low_edges + 1;
    high_now = presetn ? apb_high_edges + 1 : 0;
    apb_low_edges <= low_now;
    apb_high_edges <= high_now;
    apb_reset_edges <= low_now;
    window = low_now >= 4 || (high_now >= 1 && high_now <= 3);

    // R8 no APB transfer completes while the APB side is in reset
    if (window && apb_pready !== 1'b0) bench_error("apb_pready high while the APB side is in reset");
    apb_done <= !window && apb_psel && apb_penable && apb_pready === 1'b1;
    apb_done_data <= apb_prdata;
    apb_done_error <= apb_pslverr;
    if (apb_psel && apb_penable && low_now <= 3 && (low_now > 0 || high_now > 3)) apb_access_edges <= apb_access_edges + 1;
  end

  // APB master

  bit apb_busy = 0;
  int access_edges_before = 0;

  task automatic pclk_step();
    @(posedge pclk);
    #(pclk_hold_ns);
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(hold_ns);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Run one transfer: status 0 done, 1 abandoned in an APB reset, 2 timed out
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int status,
                              input bit align = 1'b1);
    int waited;
    if (apb_busy) bench_error("bench: overlapping APB transfers");
    apb_busy = 1'b1;

    // Without alignment the setup phase meets the very next edge
    if (align) pclk_step();
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    access_edges_before = apb_access_edges;
    pclk_step();
    apb_penable = 1'b1;
    waited = 0;
    rdata = 32'h0;
    error = 1'b0;
    forever begin
      pclk_step();
      if (apb_done) begin
        rdata = apb_done_data;
        error = apb_done_error;
        status = 0;
        break;
      end

      // Hold the request into the reset, then abandon it
      if (apb_reset_edges >= 5) begin
        status = 1;
        break;
      end
      waited++;
      if (waited > 400) begin
        bench_error($sformatf("APB transfer to %h never completed", addr));
        status = 2;
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = 32'h0;
    apb_busy = 1'b0;
  endtask

  // APB requests, served by one process so that the transfer code exists once
  bit request_write = 0;
  bit [11:0] request_addr = '0;
  bit [31:0] request_wdata = '0;
  bit request_align = 0;
  bit request_model = 0;
  int request_id = 0;
  int served_id = 0;
  bit [31:0] reply_rdata = '0;
  bit reply_error = 0;
  int reply_status = 0;
  bit reply_seen = 0;

  initial begin
    bit [31:0] rdata;
    bit error;
    int status;
    longint started;
    wait (clocks_ready);
    forever begin
      wait (request_id != served_id);
      started = cycle;

      // The block applies a commit or starts BIST somewhere inside the transfer
      if (request_write && request_wdata[0] && (request_addr == REG_COMMIT || request_addr == REG_BIST_CTRL)) begin
        axi_resident_from = 1.0e12;
      end
      apb_transfer(request_write, request_addr, request_wdata, rdata, error, status, request_align);
      reply_seen = apb_access_edges > access_edges_before;
      if (request_model && request_write && status == 0 && !error) model_write(request_addr, request_wdata, started);
      if (axi_resident_from > $realtime + 100.0) axi_new_epoch(60.0);
      reply_rdata = rdata;
      reply_error = error;
      reply_status = status;
      served_id = request_id;
    end
  end

  task automatic apb_call(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit align,
                          input bit model, output bit [31:0] rdata, output bit error, output int status);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_align = align;
    request_model = model;
    request_id++;
    wait (served_id == request_id);
    rdata = reply_rdata;
    error = reply_error;
    status = reply_status;
  endtask

  // Write a register and update the model
  task automatic reg_write_impl(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int status;
    apb_call(1'b1, addr, data, 1'b1, 1'b1, rdata, error, status);
    if (status != 0 || error) bench_error($sformatf("APB write %h to %h: status %0d pslverr %b", data, addr, status, error));
  endtask

  function automatic void model_write(bit [11:0] addr, bit [31:0] data, longint started);
    bit [31:0] mask;
    mask = reg_mask(addr);
    if (mask != 0) shadow[addr >> 2] = data & mask;
    axi_shadow_update();
    if (addr == REG_COMMIT && data[0]) begin
      if (last_boundary >= started) bench_error("bench: commit write overlapped a frame boundary");
      model_commit_refused = 1'b0;
      if (in_frame_active) model_commit_pending = 1'b1;
      else model_commit_apply();
    end
  endfunction

  task automatic reg_read_impl(bit [11:0] addr, output bit [31:0] data);
    bit error;
    int status;
    apb_call(1'b0, addr, 32'h0, 1'b1, 1'b0, data, error, status);
    if (status != 0 || error) bench_error($sformatf("APB read of %h: status %0d pslverr %b", addr, status, error));
  endtask

  task automatic reg_expect_impl(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read_impl(addr, data);
    if ((data & mask) != (expected & mask)) begin
      bench_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    end
  endtask

  task automatic read_status_impl(output bit [31:0] status);
    reg_read_impl(REG_STATUS, status);
  endtask

  // Configuration

  int want_zoom [32];
  int want_focus [16];
  int want_iris [8];
  int want_zoom_count = 0;
  int want_focus_count = 0;
  int want_iris_count = 0;
  longint want_base = 0;
  int want_hstep = 0;
  int want_vstep = 0;
  int want_height = 0;
  bit want_enable = 0;
  int frame_width = 0;
  int frame_lines = 0;

  // Plan a lattice of evenly spaced breakpoints
  task automatic plan_lattice(int zc, int fc, int ic);
    want_zoom_count = zc;
    want_focus_count = fc;
    want_iris_count = ic;
    for (int k = 0; k < zc; k++) want_zoom[k] = 16'h0800 + k * (16'hF000 / zc);
    for (int k = 0; k < fc; k++) want_focus[k] = 16'h1000 + k * (16'hE000 / fc);
    for (int k = 0; k < ic; k++) want_iris[k] = 16'h2000 + k * (16'hC000 / ic);
  endtask

  // Plan the frame geometry
  task automatic plan_frame(int width, int lines, int vstep);
    frame_width = width;
    frame_lines = lines;
    want_hstep = int'((longint'(33) << 19) / width);
    if (want_hstep > 20'hFFFFF) want_hstep = 20'hFFFFF;
    want_vstep = vstep;
    want_height = lines;
  endtask

  task automatic plan_standard(int width, int lines);
    plan_lattice(10, 6, 4);
    plan_frame(width, lines, 20'hC0000);
    want_base = 40'h0A_1234_0000;
    want_enable = 1'b1;
  endtask

  // Write the planned configuration and optionally commit it
  task automatic write_config_impl(bit commit);
    bit [11:0] addr [$];
    bit [31:0] data [$];
    addr = '{REG_GRID_BASE_LO, REG_GRID_BASE_HI, REG_HSTEP, REG_VSTEP, REG_HEIGHT, REG_BP_COUNT};
    data = '{want_base[31:0], 32'(want_base[39:32]), want_hstep, want_vstep, want_height,
             (want_iris_count << 16) | (want_focus_count << 8) | want_zoom_count};
    for (int k = 0; k < want_zoom_count; k++) begin
      addr.push_back(REG_ZOOM_BP + 12'(4 * k));
      data.push_back(want_zoom[k]);
    end
    for (int k = 0; k < want_focus_count; k++) begin
      addr.push_back(REG_FOCUS_BP + 12'(4 * k));
      data.push_back(want_focus[k]);
    end
    for (int k = 0; k < want_iris_count; k++) begin
      addr.push_back(REG_IRIS_BP + 12'(4 * k));
      data.push_back(want_iris[k]);
    end
    addr.push_back(REG_CTRL);
    data.push_back(32'(want_enable));
    if (commit) begin
      addr.push_back(REG_COMMIT);
      data.push_back(32'h1);
    end
    foreach (addr[i]) begin
      if (addr[i] == REG_COMMIT || shadow[addr[i] >> 2] != (data[i] & reg_mask(addr[i]))) reg_write_impl(addr[i], data[i]);
    end
    if (commit) wait_commit_applied_impl();
  endtask

  task automatic wait_commit_applied_impl();
    bit [31:0] data;
    for (int n = 0; n < 200; n++) begin
      reg_read_impl(REG_COMMIT, data);
      if (!data[0]) return;
    end
    bench_error("commit never applied");
  endtask

  // A position inside a cell of the planned lattice, at fraction num/16
  function automatic int lattice_point(int axis, int index, int num);
    int lo;
    int hi;
    if (axis == 0) begin
      lo = want_zoom[index];
      hi = index + 1 < want_zoom_count ? want_zoom[index + 1] : 16'hFFFF;
    end else if (axis == 1) begin
      lo = want_focus[index];
      hi = index + 1 < want_focus_count ? want_focus[index + 1] : 16'hFFFF;
    end else begin
      lo = want_iris[index];
      hi = index + 1 < want_iris_count ? want_iris[index + 1] : 16'hFFFF;
    end
    return lo + (hi - lo) * num / 16;
  endfunction

  // Lens, pixel source and sink drivers

  task automatic lens_report(int z, int f, int i);
    clk_step();
    lens_valid = 1'b1;
    lens_zoom = 16'(z);
    lens_focus = 16'(f);
    lens_iris = 16'(i);
    clk_step();

    // R5 lens_valid is a single cycle; scramble the bus after it
    lens_valid = 1'b0;
    lens_zoom = 16'(rnd(4));
    lens_focus = 16'(rnd(4));
    lens_iris = 16'(rnd(4));
  endtask

  task automatic lens_cell_report(int zc, int zn, int fc, int fn, int ic, int inum);
    lens_report(lattice_point(0, zc, zn), lattice_point(1, fc, fn), lattice_point(2, ic, inum));
  endtask

  typedef struct {
    bit [31:0] data;
    bit sof;
    bit eol;
    int gap;
  } source_item_t;

  source_item_t source_queue [$];
  bit source_showing = 0;
  int source_gap = 0;
  int source_mode = 0;
  int source_pct = 100;
  int sink_mode = 0;
  int sink_pct = 100;
  int sink_run = 0;
  bit sink_level = 0;

  function automatic bit source_allows();
    case (source_mode)
      1: return (cycle % 17) != 16;
      2: return (cycle % 17) % 4 == 0 && (cycle % 17) != 16;
      3: return rnd_pct(2, source_pct);
      default: return 1'b1;
    endcase
  endfunction

  // Drive the pixel source just after each edge
  initial begin
    wait (clocks_ready);
    forever begin
      clk_step();
      if (in_fire && source_showing) begin
        void'(source_queue.pop_front());
        source_showing = 1'b0;
        source_gap = 0;
      end
      if (!source_showing && source_queue.size() > 0) begin
        if (source_gap < source_queue[0].gap) source_gap++;
        else if (source_allows()) source_showing = 1'b1;
      end
      pix_in_valid = source_showing;
      if (source_showing) begin
        pix_in_data = source_queue[0].data;
        pix_in_sof = source_queue[0].sof;
        pix_in_eol = source_queue[0].eol;
      end else begin
        pix_in_data = rnd(2);
        pix_in_sof = rnd(2) % 2;
        pix_in_eol = rnd(2) % 2;
      end
    end
  end

  // Drive the sink just after each edge
  initial begin
    wait (clocks_ready);
    forever begin
      clk_step();
      case (sink_mode)
        1: pix_out_ready = rnd_pct(3, sink_pct);
        2: begin
          if (sink_run == 0) begin
            sink_level = !sink_level;
            sink_run = sink_level ? rnd_range(3, 1, 40) : rnd_range(3, 1, 14);
          end
          sink_run--;
          pix_out_ready = sink_level;
        end
        default: pix_out_ready = 1'b1;
      endcase
    end
  end

  function automatic bit [15:0] pixel_value();
    int r;
    r = int'(rnd(5) % 32);
    if (r == 0) return 16'hFFFF;
    if (r == 1) return 16'h0000;
    return 16'(rnd(5));
  endfunction

  // Queue a frame (or part of one) of the given geometry
  task automatic queue_frame(int lines, int width, int line_gap, int frame_gap, bit with_sof = 1'b1);
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < width / 2; b++) begin
        source_item_t item;
        item.data = {pixel_value(), pixel_value()};
        item.sof = with_sof && y == 0 && b == 0;
        item.eol = b == width / 2 - 1;
        item.gap = b != 0 ? 0 : (y == 0 ? frame_gap : line_gap);
        source_queue.push_back(item);
      end
    end
  endtask

  task automatic wait_source_empty(int timeout);
    int n;
    n = 0;
    while (source_queue.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > timeout) begin
        bench_error($sformatf("pixel source stalled with %0d beats left", source_queue.size()));
        source_queue.delete();
        return;
      end
    end
  endtask

  // Wait until every queued beat has come out
  task automatic wait_drain(int timeout = 200000);
    int n;
    wait_source_empty(timeout);
    n = 0;
    while (in_queue.size() > 0 || out_holding) begin
      @(posedge clk);
      n++;
      if (n > 2000) begin
        bench_error($sformatf("%0d accepted beats never came out", in_queue.size()));
        return;
      end
    end
    wait_cycles(2);
  endtask

  // Send a frame and wait for its last beat
  task automatic send_frame_impl(int lines, int width, int line_gap = 0, int frame_gap = 4);
    queue_frame(lines, width, line_gap, frame_gap);
    wait_drain();
    close_output_frame();
  endtask

  // Close the frame at the output once its last beat is out
  task automatic close_output_frame();
    wait_cycles(1);
    if (in_queue.size() == 0 && source_queue.size() == 0) out_frame_end();
  endtask

  // Status and settling

  // Wait until neither fetch nor blend is busy on two reads in a row
  task automatic wait_blend_idle_impl(int timeout = 60000);
    bit [31:0] status;
    int quiet;
    longint start;
    start = cycle;
    quiet = 0;
    while (quiet < 2) begin
      read_status_impl(status);
      if (!status[ST_BLEND_BUSY] && !status[ST_FETCH_BUSY]) quiet++;
      else quiet = 0;
      if (cycle - start > timeout) begin
        bench_error($sformatf("fetch or blend still busy after %0d cycles (STATUS %h)", timeout, status));
        return;
      end
      wait_cycles(40);
    end
  endtask

  task automatic wait_status_bit_impl(int bit_index, bit level, int timeout, string what);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status_impl(status);
      if (status[bit_index] == level) return;
      if (cycle - start > timeout) begin
        bench_error($sformatf("%s: STATUS bit %0d never became %b (STATUS %h)", what, bit_index, level, status));
        return;
      end
      wait_cycles(20);
    end
  endtask

  // Check that the last frame used the newest lens position
  task automatic check_latest(string what);
    int expected;
    bit [31:0] status;
    expected = work_enable() ? latest_candidate() : UNITY;

    // STATUS.2 is set while the lanes apply a grid
    reg_read_impl(REG_STATUS, status);
    if (status[ST_ACTIVE_VALID] != (expected != UNITY && work_enable())) begin
      bench_error($sformatf("%s: STATUS.2 is %b with %s", what, status[ST_ACTIVE_VALID],
                            expected == UNITY ? "unity" : $sformatf("c%0d", expected)));
    end
    if (!set_has(last_frame_set, expected)) begin
      bench_error($sformatf("%s: last frame used %s, expected %s", what, set_text(last_frame_set),
                            expected == UNITY ? "unity" : $sformatf("c%0d", expected)));
    end else begin
      $display("%0t ns: %s: last frame uses %s as expected", $realtime, what,
               expected == UNITY ? "unity" : $sformatf("c%0d", expected));
    end
  endtask

  // Send frames until no finished grid waits, then check the newest one is shown
  task automatic settle_impl(string what, int lines = 0, int width = 0);
    bit [31:0] status;
    if (lines == 0) lines = frame_lines;
    if (width == 0) width = frame_width;
    wait_cycles(100);
    for (int round = 0; round < 6; round++) begin
      wait_blend_idle_impl();
      read_status_impl(status);
      send_frame_impl(lines, width);
      if (!status[ST_SWAP_READY]) break;
    end
    check_latest(what);
    check_reblend_cycles(what);
  endtask

  // Every completed blend takes the same time, 884 / BLEND_CHANNELS cycles plus at most 40
  task automatic check_reblend_cycles(string what);
    bit [31:0] data;
    reg_read_impl(REG_REBLEND_CYCLES, data);
    if (data == 0 && cand_count == 0) return;
    if (data < 442 || data > 924) bench_error($sformatf("%s: REBLEND_CYCLES %0d", what, data));
    if (reblend_seen != 0 && data != reblend_seen) begin
      bench_error($sformatf("%s: REBLEND_CYCLES %0d after %0d before", what, data, reblend_seen));
    end
    reblend_seen = int'(data);
  endtask

  task automatic check_lens_cell_impl(string what);
    reg_expect_impl(REG_LENS_CELL, model_lens_cell, 32'h0007_0F1F, what);
  endtask

  // Resets

  // Hold rst_n low for a number of clk cycles, starting between edges
  task automatic core_reset(int cycles, real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles, real phase);
    @(posedge pclk);
    #(10.0 * phase);
    presetn = 1'b0;
    #(10.0 * cycles);
    presetn = 1'b1;
  endtask

  function automatic real random_phase();
    return 0.05 + 0.9 * real'(rnd(6) % 1000) / 1000.0;
  endfunction

  // Wait until both domains run again after a reset
  task automatic wait_out_of_reset();
    wait_cycles(8);
    repeat (6) @(posedge pclk);
  endtask

  // Start both domains from reset at the minimum lengths
  task automatic power_on_impl();
    rst_n = 1'b0;
    presetn = 1'b0;
    model_registers_reset();
    axi_table_update();
    axi_table_update();
    axi_shadow_update();
    prev_set.delete();
    prev_set.push_back(UNITY);
    wait (clocks_ready);

    // Hold both resets past their minimum lengths: 64 clk and 8 pclk cycles
    #(100.3);
    presetn = 1'b1;
    #(0.5);
    rst_n = 1'b1;
    wait_out_of_reset();
    reg_expect_impl(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
  endtask

  // Read every configuration register back from the model
  task automatic check_registers_impl(string what, bit full = 1'b1);
    bit [11:0] addr [$];
    addr = '{REG_CTRL, REG_GRID_BASE_LO, REG_GRID_BASE_HI, REG_HSTEP, REG_VSTEP, REG_HEIGHT, REG_BP_COUNT};
    if (full) addr = '{REG_CTRL, REG_GRID_BASE_LO, REG_GRID_BASE_HI, REG_HSTEP, REG_VSTEP, REG_HEIGHT, REG_BP_COUNT,
                       REG_ZOOM_BP, REG_ZOOM_BP + 12'h7C, REG_FOCUS_BP + 12'h3C, REG_IRIS_BP + 12'h1C};
    foreach (addr[i]) reg_expect_impl(addr[i], shadow[addr[i] >> 2], 32'hFFFF_FFFF, what);
  endtask

  // Operations, served by one process so that each exists once in the build

  typedef enum int {
    OP_REG_WRITE,
    OP_REG_READ,
    OP_REG_EXPECT,
    OP_WAIT_COMMIT,
    OP_WRITE_CONFIG,
    OP_WAIT_BLEND_IDLE,
    OP_WAIT_STATUS_BIT,
    OP_SEND_FRAME,
    OP_SETTLE,
    OP_CHECK_REGISTERS,
    OP_POWER_ON,
    OP_BRING_UP,
    OP_CHECK_LENS_CELL
  } op_code_t;

  op_code_t op_code = OP_REG_WRITE;
  int op_arg [4];
  string op_text;
  int op_id = 0;
  int op_served = 0;
  bit [31:0] op_result = '0;

  initial begin
    wait (clocks_ready);
    forever begin
      wait (op_id != op_served);
      case (op_code)
        OP_REG_WRITE: reg_write_impl(12'(op_arg[0]), op_arg[1]);
        OP_REG_READ: reg_read_impl(12'(op_arg[0]), op_result);
        OP_REG_EXPECT: reg_expect_impl(12'(op_arg[0]), op_arg[1], op_arg[2], op_text);
        OP_WAIT_COMMIT: wait_commit_applied_impl();
        OP_WRITE_CONFIG: write_config_impl(op_arg[0] != 0);
        OP_WAIT_BLEND_IDLE: wait_blend_idle_impl(op_arg[0]);
        OP_WAIT_STATUS_BIT: wait_status_bit_impl(op_arg[0], op_arg[1] != 0, op_arg[2], op_text);
        OP_SEND_FRAME: send_frame_impl(op_arg[0], op_arg[1], op_arg[2], op_arg[3]);
        OP_SETTLE: settle_impl(op_text, op_arg[0], op_arg[1]);
        OP_CHECK_REGISTERS: check_registers_impl(op_text, op_arg[0] != 0);
        OP_POWER_ON: power_on_impl();
        OP_BRING_UP: bring_up_impl(op_text);
        OP_CHECK_LENS_CELL: check_lens_cell_impl(op_text);
        default: bench_error("bench: unknown operation");
      endcase
      op_served = op_id;
    end
  end

  task automatic run_op(op_code_t code, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, string text = "");
    op_code = code;
    op_arg[0] = a0;
    op_arg[1] = a1;
    op_arg[2] = a2;
    op_arg[3] = a3;
    op_text = text;
    op_id++;
    wait (op_served == op_id);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    run_op(OP_REG_WRITE, int'(addr), int'(data));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    run_op(OP_REG_READ, int'(addr));
    data = op_result;
  endtask

  task automatic read_status(output bit [31:0] status);
    run_op(OP_REG_READ, int'(REG_STATUS));
    status = op_result;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    run_op(OP_REG_EXPECT, int'(addr), int'(expected), int'(mask), 0, what);
  endtask

  task automatic wait_commit_applied();
    run_op(OP_WAIT_COMMIT);
  endtask

  task automatic write_config(bit commit);
    run_op(OP_WRITE_CONFIG, int'(commit));
  endtask

  task automatic wait_blend_idle(int timeout = 60000);
    run_op(OP_WAIT_BLEND_IDLE, timeout);
  endtask

  task automatic wait_status_bit(int bit_index, bit level, int timeout, string what);
    run_op(OP_WAIT_STATUS_BIT, bit_index, int'(level), timeout, 0, what);
  endtask

  task automatic send_frame(int lines, int width, int line_gap = 0, int frame_gap = 4);
    run_op(OP_SEND_FRAME, lines, width, line_gap, frame_gap);
  endtask

  task automatic settle(string what, int lines = 0, int width = 0);
    run_op(OP_SETTLE, lines, width, 0, 0, what);
  endtask

  task automatic check_registers(string what, bit full = 1'b1);
    run_op(OP_CHECK_REGISTERS, int'(full), 0, 0, 0, what);
  endtask

  task automatic power_on();
    run_op(OP_POWER_ON);
  endtask

  task automatic bring_up(string what);
    run_op(OP_BRING_UP, 0, 0, 0, 0, what);
  endtask

  task automatic check_lens_cell(string what);
    run_op(OP_CHECK_LENS_CELL, 0, 0, 0, 0, what);
  endtask

  // Runs

  real watchdog_ns = 400000.0;
  int reblend_seen = 0;
  int reblend_figure = -1;
  real throughput_figure = -1.0;

  // Bring the block up with the planned configuration, a lens position and a first grid
  task automatic bring_up_impl(string what);
    power_on_impl();
    write_config_impl(1'b1);
    lens_cell_report(2, 5, 1, 9, 1, 3);
    settle_impl({what, " bring-up"});
  endtask

  // full_load: 8K-rate pixels in short frames, the lens moving a cell every frame
  task automatic run_full_load();
    int changes;
    longint busy_first;
    longint busy_last;
    longint begin_read;
    int read_period;
    bit [31:0] data;
    int first_sof;
    source_mode = 1;
    plan_standard(800, 4);
    plan_lattice(12, 6, 4);
    bring_up("full_load");
    // R9 mark the window whose activity gives power
    $display("FIGURE power_from_ns %0d", int'($realtime));
    first_sof = sof_count;
    changes = grid_changes;
    for (int k = 0; k < 8; k++) queue_frame(frame_lines, frame_width, 0, 0);

    // R1 R2 every frame fetches and re-blends, and every line of every frame is checked
    for (int k = 0; k < 8; k++) begin
      wait (sof_count > first_sof + k);
      wait_cycles(16);
      lens_cell_report(3 + k, 3 + k, 2, 4 + k, 1, 6 + k);
    end
    wait_drain();
    close_output_frame();

    // Fetch ahead and re-blend keep up: from the third frame on, each frame swaps in a new grid
    changes = grid_changes - changes;
    $display("%0t ns: the active grid changed in %0d of 8 frames", $realtime, changes);
    if (changes < 6) bench_error($sformatf("the active grid changed in only %0d of 8 frames under full load", changes));
    $display("FIGURE power_to_ns %0d", int'($realtime));
    // Time one blend through STATUS.4 and compare it with REBLEND_CYCLES
    reg_read(REG_LATE_BLENDS, data);
    $display("%0t ns: late blends during full load: %0d", $realtime, data[15:0]);
    settle("full_load after the load");
    lens_cell_report(2, 8, 3, 8, 2, 8);
    busy_first = -1;
    busy_last = -1;
    begin_read = cycle;
    while (cycle - begin_read < 20000) begin
      longint read_start;
      read_start = cycle;
      read_status(data);
      if (data[ST_BLEND_BUSY]) begin
        if (busy_first < 0) busy_first = (read_start + cycle) / 2;
        busy_last = (read_start + cycle) / 2;
        read_period = int'(cycle - read_start);
      end else if (busy_first >= 0) begin
        break;
      end
    end
    reg_read(REG_REBLEND_CYCLES, data);
    reblend_figure = int'(data[15:0]);
    $display("%0t ns: REBLEND_CYCLES %0d, STATUS.4 seen for %0d cycles", $realtime, reblend_figure, busy_last - busy_first);
    if (busy_first < 0 || reblend_figure < busy_last - busy_first - 40 || reblend_figure > busy_last - busy_first + 2 * read_period + 40) begin
      bench_error($sformatf("REBLEND_CYCLES %0d does not match a blend seen busy for %0d cycles", reblend_figure, busy_last - busy_first));
    end
    settle("full_load end");
    check_lens_cell("full_load");
  endtask

  // partial_load: a quarter of the 8K rate, lens parked after setup
  task automatic run_partial_load();
    bit [31:0] data;
    source_mode = 2;
    plan_standard(800, 4);
    bring_up("partial_load");
    reg_write(REG_LATE_BLENDS, 32'h0);
    // R9 mark the window whose activity gives power
    $display("FIGURE power_from_ns %0d", int'($realtime));
    for (int k = 0; k < 2; k++) queue_frame(frame_lines, frame_width, 0, 0);
    wait_drain();
    close_output_frame();
    $display("FIGURE power_to_ns %0d", int'($realtime));

    // M1 with the lens parked no late blend is counted
    reg_expect(REG_LATE_BLENDS, 32'h0, 32'h0000_FFFF, "partial_load late blends");
    check_latest("partial_load");
  endtask

  // idle: no frames, clocks running, configuration held
  task automatic run_idle();
    bit [31:0] status_before;
    bit [31:0] status_after;
    int bursts;
    plan_standard(320, 4);
    power_on();
    write_config(1'b1);
    lens_cell_report(4, 4, 2, 8, 2, 8);
    wait_cycles(100);
    wait_blend_idle();
    wait_status_bit(ST_SWAP_READY, 1'b1, 20000, "idle setup");
    read_status(status_before);
    check_registers("idle before", 1'b0);
    bursts = axi_burst_count;
    wait_cycles(100);
    // R9 mark the window whose activity gives power
    $display("FIGURE power_from_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    read_status(status_after);
    if (status_after != status_before) bench_error($sformatf("STATUS changed during idle: %h to %h", status_before, status_after));
    if (axi_burst_count != bursts) bench_error("AXI requests during idle");
    if (output_beats != 0) bench_error("pixel output during idle");
    check_registers("idle after", 1'b0);
  endtask

  // throughput: eight lines of 7,680 pixels, no gaps, always-ready sink
  task automatic run_throughput();
    int beats_before;
    int sofs_before;
    longint start;
    source_mode = 0;
    sink_mode = 0;
    plan_standard(7680, 8);
    want_vstep = 20'hF0000;
    power_on();
    write_config(1'b1);
    lens_cell_report(5, 7, 3, 2, 2, 11);
    wait_cycles(100);
    wait_blend_idle();
    wait_status_bit(ST_SWAP_READY, 1'b1, 20000, "throughput setup");

    // R11 two pixels a cycle from the first accepted beat to the last
    beats_before = accepted_beats;
    sofs_before = sof_count;
    queue_frame(8, 7680, 0, 0);
    wait (sof_count > sofs_before);
    start = last_sof_cycle;
    wait_drain();
    close_output_frame();
    throughput_figure = 2.0 * real'(accepted_beats - beats_before) / real'(last_accept - start + 1);
    $display("%0t ns: %0d beats accepted in %0d cycles", $realtime, accepted_beats - beats_before, last_accept - start + 1);
    check_latest("throughput");
  endtask

  // backpressure: random source gaps and sink stalls, lens moving
  task automatic run_backpressure();
    int first_sof;
    plan_standard(320, 4);
    source_mode = 3;
    source_pct = 75;
    sink_mode = 2;
    bring_up("backpressure");
    first_sof = sof_count;
    for (int k = 0; k < 6; k++) queue_frame(frame_lines, frame_width, rnd_range(7, 0, 30), rnd_range(7, 0, 60));
    for (int k = 0; k < 3; k++) begin
      wait (sof_count > first_sof + 2 * k);
      wait_cycles(30);
      lens_cell_report(1 + 2 * k, 9, 2 + k, 3, 1 + k % 2, 12);
    end
    wait_drain();
    close_output_frame();

    // Alternate single-cycle stalls with a random sink
    sink_mode = 1;
    sink_pct = 60;
    send_frame(frame_lines, frame_width);
    settle("backpressure end");
  endtask

  // Bank table from reset: grids of the next cell, reuse of resident grids, least-recently-used eviction

  // Check the reads since a mark: the missing corners first, then the next cell's grids, each once
  task automatic expect_reads(string what, int mark, int corners [$], int ahead [$]);
    longint reads [$];
    string seen;
    string wanted;
    bit wrong;
    for (int k = mark; k < axi_read_log.size(); k++) reads.push_back(axi_read_log[k]);
    seen = "";
    foreach (reads[k]) seen = {seen, $sformatf(" %0d", (reads[k] - work_base()) / 2048)};
    wanted = corners.size() == 0 ? " no corner" : "";
    foreach (corners[k]) wanted = {wanted, $sformatf(" %0d", corners[k])};
    wanted = {wanted, ahead.size() == 0 ? ", nothing ahead" : ", then"};
    foreach (ahead[k]) wanted = {wanted, $sformatf(" %0d", ahead[k])};
    $display("%0t ns: %s: grids read:%s", $realtime, what, seen == "" ? " none" : seen);
    wrong = reads.size() != corners.size() + ahead.size();
    foreach (reads[k]) begin
      bit found;
      found = 1'b0;
      if (k < corners.size()) begin
        foreach (corners[j]) if (reads[k] == work_base() + longint'(corners[j]) * 2048) found = 1'b1;
      end else begin
        foreach (ahead[j]) if (reads[k] == work_base() + longint'(ahead[j]) * 2048) found = 1'b1;
      end
      for (int j = 0; j < k; j++) if (reads[j] == reads[k]) found = 1'b0;
      if (!found) wrong = 1'b1;
    end
    if (wrong) bench_error($sformatf("%s: grids read%s, expected%s", what, seen == "" ? " none" : seen, wanted));
  endtask

  // Report zoom below its first breakpoint, focus below (0), inside (1) or above (2) its two, and an iris cell
  task automatic bank_report(int focus, int iris);
    lens_report(16'h0000, focus == 0 ? 16'h0000 : (focus == 1 ? lattice_point(1, 0, 8) : 16'hFFFF),
                lattice_point(2, iris, 8));
  endtask

  task automatic bank_step(string what, int focus, int iris, int corners [$], int ahead [$]);
    int mark;
    mark = axi_read_log.size();
    bank_report(focus, iris);
    wait_cycles(100);
    wait_blend_idle();
    expect_reads(what, mark, corners, ahead);
  endtask

  // Start from reset, so that the empty banks fill in a known order and each lookup below meets a chosen bank.
  // Zoom stays below its first breakpoint, so grid g is 8 f + i.
  task automatic check_bank_table();
    bit [31:0] status;
    int mark;
    plan_standard(256, 4);
    plan_lattice(3, 2, 8);
    power_on();
    write_config(1'b1);

    // Fill the twelve banks, fetching ahead along iris
    bank_step("bank table: iris cell 1, focus clamped", 0, 1, '{1, 2}, '{3});
    bank_step("bank table: iris up to cell 2", 0, 2, '{}, '{4});
    bank_step("bank table: focus inside", 1, 2, '{10, 11}, '{12});
    bank_step("bank table: iris up to cell 3", 1, 3, '{}, '{5, 13});
    bank_step("bank table: iris down to cell 2", 1, 2, '{}, '{9});
    bank_step("bank table: iris up to cell 3 again", 1, 3, '{}, '{});
    bank_step("bank table: iris up to cell 4", 1, 4, '{}, '{6, 14});
    settle("bank table full");

    // Move during a blend that reads grids 10 and 11: grid 0 evicts grid 2, last used before grid 9 was fetched
    mark = axi_read_log.size();
    bank_report(2, 2);
    wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "bank table blend");
    bank_report(0, 0);
    read_status(status);
    if (!status[ST_BLEND_BUSY]) bench_error("bench: the blend ended before the bank table move");
    wait_cycles(100);
    wait_blend_idle();
    expect_reads("bank table: focus above, then iris cell 0 during the blend", mark, '{0}, '{});
    bank_step("bank table: grid 9 stays", 2, 1, '{}, '{});

    // Evict grid 3, then grid 14, the least recently used of all, so grid 11 stays
    bank_step("bank table: back to iris cell 4", 1, 4, '{}, '{});
    bank_step("bank table: iris cell 6, focus clamped", 0, 6, '{7}, '{});
    bank_step("bank table: iris clamped, focus above", 2, 7, '{15}, '{});
    bank_step("bank table: grid 11 stays", 2, 2, '{}, '{});
    settle("bank table end");
  endtask

  // lens_motion: reports faster than a re-blend, jumps, a report after a long idle
  task automatic run_lens_motion();
    bit [31:0] status;
    int bursts;
    int changes_before;
    int changes;
    check_bank_table();
    plan_standard(640, 4);
    bring_up("lens_motion");

    // R3 M5 reports every 450 cycles while frames of about 1,300 cycles run
    changes_before = grid_changes;
    for (int k = 0; k < 6; k++) queue_frame(frame_lines, frame_width, 0, 0);
    for (int k = 0; k < 16; k++) begin
      wait_cycles(450);
      lens_report(lattice_point(0, 2 + k / 3, (k % 3) * 5 + 1), lattice_point(1, 1, 9 + k % 4),
                  lattice_point(2, 1, 3));
    end
    wait_drain();
    close_output_frame();

    // R3 the active grid moves on during a zoom
    changes = grid_changes - changes_before;
    $display("%0t ns: active grid changed %0d times during the zoom", $realtime, changes);
    if (changes < 2) bench_error($sformatf("lens_motion: the active grid changed %0d times during the zoom", changes));
    settle("lens_motion zoom");

    // M6 jumps of two and more cells on one and several axes
    lens_cell_report(4, 8, 3, 8, 2, 8);
    settle("lens_motion jump of three zoom cells");
    lens_cell_report(8, 2, 0, 14, 0, 1);
    settle("lens_motion jump on three axes");

    // A move during a blend fetches its corners into banks the blend does not use
    lens_cell_report(3, 8, 1, 8, 1, 8);
    wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "blend before a move");
    bursts = axi_beat_count;
    lens_cell_report(3, 8, 3, 8, 2, 8);
    wait_cycles(500);
    read_status(status);
    if (!status[ST_BLEND_BUSY]) bench_error("bench: the blend ended before the fetch check");
    if (axi_beat_count - bursts < GRID_BEATS) begin
      bench_error($sformatf("only %0d AXI beats taken in 500 cycles while a blend runs", axi_beat_count - bursts));
    end
    settle("lens_motion move during a blend");
    lens_cell_report(6, 12, 2, 2, 2, 4);
    queue_frame(frame_lines, frame_width, 0, 0);
    wait_cycles(200);
    lens_cell_report(1, 4, 4, 6, 3, 9);
    wait_drain();
    close_output_frame();
    settle("lens_motion jump during a fetch");

    // Fetch ahead along focus and iris, up and down
    lens_cell_report(1, 4, 1, 6, 1, 9);
    settle("lens_motion back to one cell");
    lens_cell_report(1, 4, 2, 6, 1, 9);
    settle("lens_motion focus up");
    lens_cell_report(1, 4, 1, 6, 1, 9);
    settle("lens_motion focus down");
    lens_cell_report(1, 4, 1, 6, 2, 9);
    settle("lens_motion iris up");
    lens_cell_report(1, 4, 1, 6, 1, 9);
    settle("lens_motion iris down");

    // A repeated position costs no fetch and no blend
    bursts = axi_burst_count;
    lens_cell_report(1, 4, 1, 6, 1, 9);
    lens_cell_report(1, 4, 1, 6, 1, 9);
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'h0, 32'h38, "no blend for a repeated position");
    if (axi_burst_count != bursts) bench_error("a repeated lens position caused a fetch");

    // Two neighbouring cells fit the twelve banks, so after a commit no grid is read twice
    lens_cell_report(2, 8, 2, 8, 1, 8);
    settle("lens_motion before a commit");
    write_config(1'b1);
    settle("lens_motion after a commit");
    lens_cell_report(2, 8, 2, 8, 2, 8);
    settle("lens_motion to the top iris cell");
    lens_cell_report(2, 4, 2, 8, 1, 4);
    settle("lens_motion back to a resident cell");

    // R5 a single-cycle report after a long idle
    wait_cycles(3000);
    lens_cell_report(6, 10, 2, 2, 3, 5);
    settle("lens_motion report after idle");
    check_lens_cell("lens_motion");
  endtask

  // Load one case from tests/cases and compare its frame exactly
  task automatic run_case(string name);
    string dir;
    int n_regs;
    int n_dram;
    int n_lens;
    int n_out;
    int n_in;
    int errors_before;
    bit committed;
    dir = {case_root, "/", name};
    $display("%0t ns: case %s", $realtime, dir);
    if (!file_exists({dir, "/regs.hex"}) || !file_exists({dir, "/dram.hex"}) || !file_exists({dir, "/lens.hex"})
        || !file_exists({dir, "/frame_in.hex"}) || !file_exists({dir, "/frame_out.hex"})) return;
    for (int e = 0; e < 4096; e++) case_regs[e] = '0;
    for (int e = 0; e < 1024; e++) case_lens[e] = '0;
    case_dram[0] = '0;
    case_in[0] = '0;
    case_out[0] = '0;
    $readmemh({dir, "/regs.hex"}, case_regs);
    $readmemh({dir, "/dram.hex"}, case_dram);
    $readmemh({dir, "/lens.hex"}, case_lens);
    $readmemh({dir, "/frame_in.hex"}, case_in);
    $readmemh({dir, "/frame_out.hex"}, case_out);
    n_regs = int'(case_regs[0]);
    n_dram = int'(case_dram[0]);
    n_lens = int'(case_lens[0]);
    n_in = int'(case_in[0]);
    n_out = int'(case_out[0]);
    if (n_regs < 1 || n_regs > 4095 || n_dram < 1 || n_dram > 16383 || n_lens < 1 || n_lens > 1023
        || n_in < 1 || n_in > 65535 || n_in != n_out) begin
      bench_error($sformatf("case %s: entry counts %0d %0d %0d %0d %0d", name, n_regs, n_dram, n_lens, n_in, n_out));
      return;
    end

    // Start from reset with the case's DRAM image
    dram_case.delete();
    for (int e = 1; e <= n_dram; e++) dram_case[longint'(case_dram[e][163:128])] = case_dram[e][127:0];
    reset_both(85);
    wait_out_of_reset();
    committed = 1'b0;
    for (int e = 1; e <= n_regs; e++) begin
      reg_write(case_regs[e][43:32], case_regs[e][31:0]);
      if (case_regs[e][43:32] == REG_COMMIT) committed = 1'b1;
    end
    if (!committed) reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    for (int e = 1; e <= n_lens; e++) begin
      lens_report(int'(case_lens[e][47:32]), int'(case_lens[e][31:16]), int'(case_lens[e][15:0]));
      wait_cycles(20);
    end

    // Swap in the last position's grid with short frames of the bench's own
    settle({"case ", name, " settle"}, 1, 64);

    // Send the case frame and compare each beat with the file
    errors_before = error_count;
    case_expect.delete();
    for (int e = 1; e <= n_out; e++) case_expect.push_back(case_out[e]);
    case_active = 1'b1;
    for (int e = 1; e <= n_in; e++) begin
      source_item_t item;
      item.data = case_in[e][31:0];
      item.sof = case_in[e][33];
      item.eol = case_in[e][32];
      item.gap = 0;
      source_queue.push_back(item);
    end
    wait_drain();
    close_output_frame();
    case_active = 1'b0;
    if (case_expect.size() != 0) bench_error($sformatf("case %s: %0d expected beats never came out", name, case_expect.size()));
    check_latest({"case ", name});
    if (error_count == errors_before) $display("%0t ns: case %s: all %0d beats match the file", $realtime, name, n_out);
    dram_case.delete();
  endtask

  // Compare case output beats with the file as they leave
  always @(posedge clk) begin
    if (case_active && pix_out_valid === 1'b1 && pix_out_ready === 1'b1 && !core_window) begin
      if (case_expect.size() == 0) begin
        bench_error("case: more output beats than the file holds");
      end else begin
        bit [33:0] expected;
        expected = case_expect.pop_front();
        if (expected != {pix_out_sof, pix_out_eol, pix_out_data}) begin
          bench_error($sformatf("case: output %h, file expects %h", {pix_out_sof, pix_out_eol, pix_out_data}, expected));
        end
      end
    end
  end

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Reset both domains together
  task automatic reset_both(int cycles);
    fork
      core_reset(cycles, random_phase());
      begin
        #(period_ns * 0.5);
        apb_reset(8, random_phase());
      end
    join
  endtask

  // lens_edges: clamps, one-breakpoint axes, positions on breakpoints, and the directed cases
  task automatic run_lens_edges();
    plan_standard(128, 3);
    want_vstep = 20'hFFFFF;

    // M3 one breakpoint on focus, clamps at both ends of zoom and iris
    plan_lattice(4, 1, 3);
    want_zoom[0] = 16'h1000;
    want_zoom[1] = 16'h4000;
    want_zoom[2] = 16'h8000;
    want_zoom[3] = 16'hC000;
    want_focus[0] = 16'h5000;
    want_iris[0] = 16'h0100;
    want_iris[1] = 16'h7000;
    want_iris[2] = 16'hFF00;
    power_on();
    write_config(1'b1);
    lens_report(16'h0000, 16'h0000, 16'hFFFF);
    settle("below zoom, below focus, above iris");
    check_lens_cell("clamp low");
    lens_report(16'hFFFF, 16'hFFFF, 16'h0000);
    settle("above zoom, above focus, below iris");
    check_lens_cell("clamp high");
    lens_report(16'h4000, 16'h5000, 16'h7000);
    settle("on breakpoints");
    check_lens_cell("on breakpoints");
    lens_report(16'hC000, 16'h4FFF, 16'hFEFF);
    settle("on the last zoom breakpoint, one below others");
    lens_report(16'h3FFF, 16'h5001, 16'h0100);
    settle("one below a breakpoint");
    check_lens_cell("one below");

    // Full lattice: the highest grid index and the 4 KiB rule at the end of the table
    plan_lattice(32, 16, 8);
    write_config(1'b1);
    lens_report(16'hFFFF, 16'hFFFF, 16'hFFFF);
    settle("top corner of the full lattice");
    check_lens_cell("top corner");
    lens_report(want_zoom[30] + 3, want_focus[14] + 100, want_iris[6] + 7);
    settle("last cell of the full lattice");

    // M2 steep grids drive the cubic into both clamps
    if (clamp_low_count == 0 || clamp_high_count == 0) begin
      bench_error($sformatf("steep grids gave %0d low and %0d high clamps", clamp_low_count, clamp_high_count));
    end
    run_case("directed_case");
    run_case("clamp_case");
  endtask

  // apb_commit: shadow registers, commit rules, commit timing, GRID_BASE, ENABLE
  task automatic run_apb_commit();
    longint stale;
    bit [31:0] data;
    int late_before;
    int bursts;
    int first_sof;
    int shown;
    plan_standard(256, 4);
    power_on();

    // Reset values, writable bits, unmapped addresses
    check_registers("reset values");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    reg_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after reset");
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after reset");
    reg_expect(REG_ERR_ADDR, 32'h0, 32'hFFFF_FFFF, "ERR_ADDR after reset");
    reg_expect(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO after reset");
    reg_expect(REG_LATE_BLENDS, 32'h0, 32'hFFFF_FFFF, "LATE_BLENDS after reset");
    reg_expect(REG_REBLEND_CYCLES, 32'h0, 32'hFFFF_FFFF, "REBLEND_CYCLES after reset");
    reg_expect(REG_LENS_CELL, 32'h0, 32'hFFFF_FFFF, "LENS_CELL after reset");
    for (int a = 0; a < 7; a++) begin
      bit [11:0] addr;
      addr = a == 0 ? REG_CTRL : (a == 1 ? REG_GRID_BASE_LO : (a == 2 ? REG_GRID_BASE_HI : (a == 3 ? REG_HSTEP :
             (a == 4 ? REG_VSTEP : (a == 5 ? REG_HEIGHT : REG_BP_COUNT)))));
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, reg_mask(addr), 32'hFFFF_FFFF, "writable bits");
    end
    reg_write(REG_ZOOM_BP + 12'h7C, 32'hFFFF_FFFF);
    reg_expect(REG_ZOOM_BP + 12'h7C, 32'h0000_FFFF, 32'hFFFF_FFFF, "writable bits");
    reg_write(REG_IRIS_BP + 12'h1C, 32'hFFFF_FFFF);
    reg_expect(REG_IRIS_BP + 12'h1C, 32'h0000_FFFF, 32'hFFFF_FFFF, "writable bits");
    reg_write(12'h030, 32'hFFFF_FFFF);
    reg_expect(12'h030, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    reg_write(12'h1E0, 32'hFFFF_FFFF);
    reg_expect(12'h1E0, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID is read-only");
    reg_write(REG_REBLEND_CYCLES, 32'hFFFF);
    reg_expect(REG_REBLEND_CYCLES, 32'h0, 32'hFFFF_FFFF, "REBLEND_CYCLES is read-only");
    check_registers("after writes to other addresses");
    reg_write(REG_ZOOM_BP + 12'h7C, 32'h0);
    reg_write(REG_IRIS_BP + 12'h1C, 32'h0);

    // R4 unity gain until the first grid
    write_config(1'b1);
    check_registers("after the first commit");
    send_frame(frame_lines, frame_width);
    check_latest("before any lens report");
    lens_cell_report(3, 8, 2, 8, 1, 8);
    settle("first grid");

    // Shadow registers are not used before a commit
    reg_write(REG_HSTEP, want_hstep / 2);
    reg_expect(REG_HSTEP, want_hstep / 2, 32'hFFFF_FFFF, "shadow HSTEP");
    send_frame(frame_lines, frame_width);
    check_latest("shadow HSTEP unused");

    // Commit refused for equal breakpoints and for counts out of range
    reg_write(REG_ZOOM_BP + 12'h8, want_zoom[1]);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    reg_expect(REG_STATUS, 32'h2, 32'h3, "commit refused for equal breakpoints");
    send_frame(frame_lines, frame_width);
    check_latest("refused commit copies nothing");
    reg_write(REG_ZOOM_BP + 12'h8, want_zoom[2]);
    reg_write(REG_BP_COUNT, 32'h0004_0600);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    reg_expect(REG_STATUS, 32'h2, 32'h3, "commit refused for zoom count 0");
    reg_write(REG_BP_COUNT, 32'h0009_0621);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    reg_expect(REG_STATUS, 32'h2, 32'h3, "commit refused for counts out of range");
    reg_write(REG_BP_COUNT, 32'h0004_1106);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    reg_expect(REG_STATUS, 32'h2, 32'h3, "commit refused for focus count 17");
    reg_write(REG_BP_COUNT, (want_iris_count << 16) | (want_focus_count << 8) | want_zoom_count);
    reg_write(REG_HSTEP, want_hstep);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    reg_expect(REG_STATUS, 32'h0, 32'h3, "accepted commit clears the refusal");
    settle("commit after refusals");

    // R7 a breakpoint update one register at a time is used only at the commit
    for (int k = 0; k < want_zoom_count; k++) want_zoom[k] = want_zoom[k] + 16'h0300;
    for (int k = want_zoom_count - 1; k >= 0; k--) begin
      reg_write(REG_ZOOM_BP + 12'(4 * k), want_zoom[k]);
      wait_cycles(150);
    end
    wait_cycles(1500);
    reg_expect(REG_STATUS, 32'h0, 32'h38, "no blend from uncommitted breakpoints");
    send_frame(frame_lines, frame_width);
    check_latest("partial breakpoint update unused");

    // R4 S3 commit with the lens parked forces a fetch and a re-blend
    bursts = axi_burst_count;
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    settle("breakpoint update committed");
    if (axi_burst_count == bursts) bench_error("commit with the lens parked fetched nothing");
    bursts = axi_burst_count;
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    wait_status_bit(ST_SWAP_READY, 1'b1, 20000, "re-blend after a commit with the lens parked");
    if (axi_burst_count == bursts) bench_error("commit with the lens parked did not refetch");
    settle("commit with the same configuration");

    // S3 a commit during a frame applies at the next start of frame
    first_sof = sof_count;
    queue_frame(frame_lines, frame_width, 120, 0);
    wait (sof_count > first_sof);
    wait_cycles(100);
    reg_write(REG_HSTEP, want_hstep + 20'h00800);
    reg_write(REG_VSTEP, 20'h40000);
    reg_write(REG_COMMIT, 32'h1);
    reg_expect(REG_COMMIT, 32'h1, 32'h1, "commit pending during a frame");
    reg_expect(REG_STATUS, 32'h801, 32'h801, "STATUS during a frame with a commit pending");
    wait_drain();
    close_output_frame();
    // S3 a commit requested during a frame is applied when that frame ends
    reg_expect(REG_COMMIT, 32'h0, 32'h1, "commit applied at the end of the frame");
    want_hstep = want_hstep + 20'h00800;
    want_vstep = 20'h40000;
    send_frame(frame_lines, frame_width);
    reg_expect(REG_COMMIT, 32'h0, 32'h1, "no commit pending after the next frame");
    settle("commit applied between frames");

    // Commits while line 0 of a new grid is prepared: a move inside the cell blends at once,
    // so a commit at a swept delay after the report lands in the line-0 job of some round
    lens_cell_report(4, 4, 2, 8, 1, 8);
    settle("before commits during line-0 setup");
    for (int k = 0; k < 6; k++) begin
      wait_blend_idle();
      lens_cell_report(4, 6 + k, 2, 8 - k % 4, 1, 8);
      wait_cycles(880 + 25 * k);
      reg_write(REG_COMMIT, 32'h1);
      wait_commit_applied();
      settle("commit during line-0 setup");
    end

    // R4 GRID_BASE change
    want_base = 40'h7F_FF80_0000;
    write_config(1'b1);
    settle("GRID_BASE change");

    // S1 a commit while a burst with slow read data is in flight
    axi_rvalid_pct = 15;
    axi_latency_max = 60;
    lens_cell_report(7, 3, 4, 12, 2, 2);
    wait (u_dram.burst_active);
    axi_error_bursts = 0;
    axi_error_resp = 2'b10;
    axi_error_beat = 100;
    u_dram.burst_error = 1'b1;
    u_dram.burst_resp = 2'b10;
    u_dram.burst_error_beat = 100;
    stale = u_dram.burst_address;
    want_base = 40'h00_0000_0800;
    write_config(1'b1);
    if (!u_dram.burst_active) bench_error("bench: the burst ended before the commit");
    settle("commit during a fetch");
    axi_rvalid_pct = 80;
    axi_latency_max = 12;

    // An error on the stale burst is recorded
    reg_expect(REG_ERR_ADDR, stale[31:0], 32'hFFFF_FFFF, "ERR_ADDR of a stale burst");
    reg_expect(REG_ERR_INFO, 32'h8000_0200 | stale[39:32], 32'h8000_03FF, "ERR_INFO of a stale burst");
    reg_write(REG_ERR_INFO, 32'h0);
    lens_cell_report(7, 9, 4, 12, 2, 2);
    wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "blend before the abort");
    want_base = 40'h12_3456_7800;
    write_config(1'b1);
    settle("commit during a blend");

    // M8 ENABLE is shadowed and applied at a frame boundary
    first_sof = sof_count;
    queue_frame(frame_lines, frame_width, 120, 0);
    wait (sof_count > first_sof);
    wait_cycles(100);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_COMMIT, 32'h1);
    shown = latest_candidate();
    wait_drain();
    close_output_frame();
    if (!set_has(last_frame_set, shown)) begin
      bench_error($sformatf("ENABLE low committed during a frame: that frame used %s, expected c%0d",
                            set_text(last_frame_set), shown));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h4, "ENABLE low applied at the end of the frame");
    send_frame(frame_lines, frame_width);
    check_latest("frame with ENABLE low");
    send_frame(frame_lines, frame_width);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    settle("ENABLE high again");

    // LATE_BLENDS counts a start of frame accepted while a blend runs, and a write clears it. STATUS.4 is
    // high before the frame is queued and again after its start-of-frame beat is accepted, with no lens
    // report between, so one blend ran through that beat
    reg_read(REG_LATE_BLENDS, data);
    late_before = data[15:0];
    lens_cell_report(5, 4, 3, 8, 2, 8);
    wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "blend before a late start of frame");
    first_sof = sof_count;
    queue_frame(frame_lines, frame_width, 0, 0);
    wait (sof_count > first_sof);
    reg_expect(REG_STATUS, 32'h10, 32'h10, "blend still running after the late start of frame");
    wait_drain();
    close_output_frame();
    reg_expect(REG_LATE_BLENDS, 32'(late_before + 1), 32'h0000_FFFF, "LATE_BLENDS after a late start of frame");
    reg_write(REG_LATE_BLENDS, 32'h0);
    reg_expect(REG_LATE_BLENDS, 32'h0, 32'h0000_FFFF, "LATE_BLENDS after a write");
    settle("after the late start of frame");
    check_lens_cell("apb_commit");
  endtask

  // axi_errors: error responses, recorded address and response, recovery
  task automatic run_axi_errors();
    int failed;
    int count_before;
    longint first_error;
    plan_standard(256, 4);
    want_base = 40'h3C_5678_8000;
    bring_up("axi_errors");

    // M7 SLVERR in the middle of a corner burst: the grid is not used
    wait_blend_idle();
    count_before = axi_error_count;
    axi_error_bursts = 1;
    axi_error_resp = 2'b10;
    axi_error_beat = 37;
    lens_cell_report(7, 8, 4, 8, 2, 8);
    failed = cand_count - 1;
    wait (axi_error_count > count_before);
    wait_cycles(50);
    wait_blend_idle();
    forbid_candidate(failed);
    reg_expect(REG_STATUS, 32'h400, 32'h400, "STATUS AXI error");
    reg_expect(REG_ERR_ADDR, axi_error_address[31:0], 32'hFFFF_FFFF, "ERR_ADDR");
    reg_expect(REG_ERR_INFO, 32'h8000_0200 | axi_error_address[39:32], 32'h8000_03FF, "ERR_INFO");
    send_frame(frame_lines, frame_width);
    check_latest("grid with an error is not used");

    // A move inside the same cell does not read the grid again
    lens_cell_report(7, 11, 4, 9, 2, 6);
    forbid_candidate(cand_count - 1);
    wait_cycles(300);
    wait_blend_idle();
    send_frame(frame_lines, frame_width);
    check_latest("no new read inside the failed cell");
    if (axi_address_count[axi_error_address] != 1) bench_error("grid with an error was read again inside its cell");

    // Writing ERR_INFO clears VALID and keeps the record
    reg_write(REG_ERR_INFO, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h400, "STATUS after an ERR_INFO write");
    reg_expect(REG_ERR_INFO, 32'h0000_0200 | axi_error_address[39:32], 32'h8000_03FF, "ERR_INFO after a write");
    reg_expect(REG_ERR_ADDR, axi_error_address[31:0], 32'hFFFF_FFFF, "ERR_ADDR after an ERR_INFO write");

    // Recovery after a move to a neighbouring cell that shares the failed grid
    lens_cell_report(6, 9, 4, 7, 2, 9);
    settle("recovery after SLVERR");

    // DECERR on the last beat, then SLVERR on the first beat while the DECERR is still recorded
    for (int e = 0; e < 2; e++) begin
      wait_blend_idle();
      count_before = axi_error_count;
      axi_error_bursts = 1;
      axi_error_resp = e == 0 ? 2'b11 : 2'b10;
      axi_error_beat = e == 0 ? GRID_BEATS - 1 : 0;
      lens_cell_report(e == 0 ? 1 : 4, 4, e == 0 ? 0 : 1, 4, 0, 4);
      failed = cand_count - 1;
      wait (axi_error_count > count_before);
      if (e == 0) first_error = axi_error_address;
      wait_cycles(50);
      wait_blend_idle();
      forbid_candidate(failed);

      // The first error stays recorded until ERR_INFO is written
      reg_expect(REG_ERR_ADDR, first_error[31:0], 32'hFFFF_FFFF, "ERR_ADDR keeps the first error");
      reg_expect(REG_ERR_INFO, 32'h8000_0300 | first_error[39:32], 32'h8000_03FF, "ERR_INFO keeps the first error");
      send_frame(frame_lines, frame_width);
      check_latest("grid with an error response is not used");
      lens_cell_report(e == 0 ? 2 : 5, 6, e == 0 ? 0 : 1, 5, 0, 5);
      settle("recovery after an error on the first or last beat");
    end
    reg_write(REG_ERR_INFO, 32'h1);
    reg_expect(REG_STATUS, 32'h0, 32'h400, "STATUS after recovery");
  endtask

  // geometry: short frames, start of frame mid-frame, short lines, tall frames, long idle
  task automatic run_geometry();
    int first_sof;
    plan_standard(320, 6);
    bring_up("geometry");

    // R2 a frame shorter than HEIGHT while a blend finishes
    lens_cell_report(6, 4, 2, 4, 1, 4);
    wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "geometry blend");
    send_frame(2, frame_width);
    wait_status_bit(ST_SWAP_READY, 1'b1, 20000, "geometry blend done");
    send_frame(3, frame_width);
    send_frame(2, frame_width);
    check_latest("frames shorter than HEIGHT");

    // S4 starts of frame around the end of a blend
    for (int k = 0; k < 6; k++) begin
      lens_cell_report(2 + k, 3 + k, 1 + k % 3, 9, 1, 3 + k);
      wait_status_bit(ST_BLEND_BUSY, 1'b1, 20000, "blend before a start of frame");
      wait_status_bit(ST_BLEND_BUSY, 1'b0, 20000, "blend end before a start of frame");
      wait_cycles(k * 25);
      send_frame(2, frame_width, 0, 0);

      // The grid swaps in at this frame if its line 0 missed the one before
      send_frame(2, frame_width, 0, 0);
      check_latest("start of frame after a blend");
    end

    // A start of frame in mid-line, and a line of one beat
    lens_cell_report(4, 4, 3, 4, 2, 4);
    queue_frame(1, frame_width, 0, 0);
    queue_frame(1, frame_width / 2, 0, 0, 1'b0);
    source_queue[source_queue.size() - 1].eol = 1'b0;
    wait_drain();
    settle("start of frame in mid-line");
    queue_frame(3, 2, 5, 0);
    wait_drain();
    close_output_frame();

    // A start of frame while the next line's row is still being prepared
    queue_frame(1, 64, 0, 0);
    queue_frame(1, 20, 0, 0, 1'b0);
    source_queue[source_queue.size() - 1].eol = 1'b0;
    queue_frame(frame_lines, frame_width, 0, 0);
    wait_drain();
    close_output_frame();
    check_latest("start of frame during a row job");

    // Lines shorter than 160 pixels stall the input, by a bounded time
    line_gap_max = 0;
    send_frame(frame_lines, 48);
    send_frame(frame_lines, 100, 0, 0);
    check_latest("short lines");
    $display("%0t ns: longest line on short lines: %0d cycles", $realtime, line_gap_max);
    if (line_gap_max > 170) bench_error($sformatf("a short line took %0d cycles", line_gap_max));

    // Tall frame past the last grid row
    plan_frame(64, 16, 20'hE0000);
    write_config(1'b1);
    lens_cell_report(3, 4, 3, 4, 2, 4);
    settle("tall frame with clamped rows");

    // A frame after a long idle
    wait_cycles(3000);
    send_frame(frame_lines, frame_width);
    check_latest("frame after a long idle");
  endtask

  // Print each macro's BIST result and fail on any failed macro
  task automatic report_bist_result(bit [31:0] result);
    for (int m = 0; m < 14; m++) begin
      string name;
      name = m < 12 ? $sformatf("corner bank %0d", m) : $sformatf("working bank %0d", m - 12);
      $display("%0t ns: BIST macro %0d (%s): %s", $realtime, m, name, result[m] ? "FAIL" : "pass");
      if (result[m]) bench_error($sformatf("BIST failed macro %0d (%s)", m, name));
    end
    if (result[31:14] != 0) bench_error($sformatf("BIST_RESULT %h has bits above the fourteen macros", result));
  endtask

  // mbist: BIST from idle, result, unity frames, grid brought back by a commit
  task automatic run_mbist();
    bit [31:0] status;
    bit [31:0] result;
    int bursts;
    int stalls;
    plan_standard(256, 4);
    bring_up("mbist");

    // BIST refused while ENABLE is high
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h200, 32'h3C0, "BIST refused with ENABLE high");
    send_frame(frame_lines, frame_width);
    check_latest("grid kept after a refused BIST");

    // R1 BIST from idle
    want_enable = 1'b0;
    write_config(1'b1);
    wait_blend_idle();
    wait_cycles(500);
    reg_write(REG_BIST_CTRL, 32'h1);
    prev_set.delete();
    prev_set.push_back(UNITY);
    cand_fence = cand_count;

    // Pixels wait while BIST owns the macros
    stalls = last_stall_count;
    queue_frame(frame_lines, frame_width, 0, 0);
    wait_status_bit(ST_BIST_DONE, 1'b1, 40000, "BIST done");
    reg_read(REG_STATUS, status);
    if (!status[ST_BIST_PASS]) bench_error($sformatf("BIST failed (STATUS %h)", status));
    if (status[ST_BIST_REFUSED]) bench_error("BIST refused flag still set after a start");
    if (status[ST_BIST_BUSY]) bench_error("BIST busy with done set");
    reg_read(REG_BIST_RESULT, result);
    report_bist_result(result);
    wait_drain();
    close_output_frame();
    if (last_stall_count - stalls < 1000) bench_error("pixels were accepted while BIST ran");

    // R4 R7 unity until a commit and a blend bring a grid back
    send_frame(frame_lines, frame_width);
    check_latest("unity after BIST");
    want_enable = 1'b1;
    write_config(1'b1);
    send_frame(frame_lines, frame_width);
    settle("grid after BIST");

    // R6 no BIST restarts when either reset ends after a BIST start
    want_enable = 1'b0;
    write_config(1'b1);
    wait_blend_idle();
    bursts = axi_burst_count;
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(7000);
    apb_reset(8, random_phase());
    wait_out_of_reset();
    reg_expect(REG_STATUS, 32'h080, 32'h0C0, "no BIST restart after presetn");
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(7000);
    core_reset(64, random_phase());
    wait_out_of_reset();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "no BIST restart after rst_n");
    if (axi_burst_count != bursts) bench_error("AXI requests with ENABLE low");

    // Back to a grid after the core reset
    want_enable = 1'b1;
    write_config(1'b1);
    lens_cell_report(2, 5, 1, 9, 1, 3);
    settle("grid after reset");
  endtask

  // resets

  // One APB write with a reset somewhere inside it
  task automatic reset_in_transfer(bit core, int offset);
    bit [31:0] rdata;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit error;
    int status;
    bit seen;

    // A witness register that the reset must clear or keep
    reg_write(REG_VSTEP, 32'h5A5A0 + offset);
    old_value = shadow[REG_HSTEP >> 2];
    new_value = 32'h0_1000 + offset * 16 + (core ? 1 : 2);
    fork
      begin
        apb_call(1'b1, REG_HSTEP, new_value, 1'b1, 1'b0, rdata, error, status);
        seen = reply_seen;
      end
      begin
        wait_cycles(offset);
        if (core) core_reset(64, random_phase());
        else apb_reset(8, random_phase());
      end
    join
    wait_out_of_reset();

    // R6 no register changes without an access
    reg_read(REG_HSTEP, first);
    if (core) begin
      if (status != 0) bench_error($sformatf("offset %0d: APB write did not complete across rst_n", offset));
      if (first != 0) bench_error($sformatf("offset %0d: HSTEP %h after rst_n, expected its reset value", offset, first));
      reg_expect(REG_VSTEP, 32'h0, 32'hFFFF_FFFF, "witness after rst_n");
    end else begin
      if (status == 0 && !error && first != new_value) begin
        bench_error($sformatf("offset %0d: completed write lost by presetn (HSTEP %h)", offset, first));
      end
      if (!seen && first != old_value) begin
        bench_error($sformatf("offset %0d: write never presented but HSTEP changed to %h", offset, first));
      end
      if (first != old_value && first != new_value) begin
        bench_error($sformatf("offset %0d: HSTEP %h after presetn, expected %h or %h", offset, first, old_value, new_value));
      end
      shadow[REG_HSTEP >> 2] = first;
      reg_expect(REG_VSTEP, shadow[REG_VSTEP >> 2], 32'hFFFF_FFFF, "witness after presetn");
    end
    wait_cycles(60);
    reg_read(REG_HSTEP, second);
    if (second != first) bench_error($sformatf("offset %0d: HSTEP changed from %h to %h without an access", offset, first, second));
  endtask

  // One APB write with both resets somewhere inside it
  task automatic reset_both_in_transfer(int offset);
    bit [31:0] rdata;
    bit [31:0] first;
    bit error;
    int status;
    reg_write(REG_VSTEP, 32'h3C3C0 + offset);
    fork
      apb_call(1'b1, REG_HSTEP, 32'h0_2000 + offset, 1'b1, 1'b0, rdata, error, status);
      begin
        wait_cycles(offset);
        fork
          core_reset(64 + rnd_range(6, 0, 40), random_phase());
          begin
            #(real'(rnd_range(6, 0, 20)));
            apb_reset(8 + rnd_range(6, 0, 3), random_phase());
          end
        join
      end
    join
    wait_out_of_reset();

    // S2 the block stands as after power-up, and stays so without an access
    reg_read(REG_HSTEP, first);
    if (first != 0) bench_error($sformatf("offset %0d: HSTEP %h after both resets", offset, first));
    reg_expect(REG_VSTEP, 32'h0, 32'hFFFF_FFFF, "witness after both resets");
    wait_cycles(60);
    reg_expect(REG_HSTEP, 32'h0, 32'hFFFF_FFFF, "no change without an access after both resets");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after both resets");
  endtask

  // Access the block right after a reset ends: the write either fails with pslverr or takes effect
  task automatic access_after_reset(string what);
    bit [31:0] data;
    bit error;
    int status;
    apb_call(1'b1, REG_HEIGHT, 32'h0007, 1'b0, 1'b1, data, error, status);
    if (status != 0) bench_error($sformatf("%s: first access did not complete", what));
    wait_out_of_reset();
    reg_expect(REG_HEIGHT, shadow[REG_HEIGHT >> 2], 32'hFFFF_FFFF, {what, ", first access"});
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit error;
    int status;
    plan_standard(256, 4);
    bring_up("resets");

    // R8 M10 rst_n alone in mid-traffic, sources held valid through it
    sink_mode = 1;
    sink_pct = 85;
    queue_frame(frame_lines, frame_width, 0, 0);
    queue_frame(frame_lines, frame_width, 0, 0);
    lens_cell_report(5, 3, 2, 3, 1, 3);
    wait_cycles(700);
    core_reset(64, random_phase());
    access_after_reset("rst_n in traffic");
    wait_drain();
    close_output_frame();
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_F7FF, "STATUS after rst_n");
    check_registers("registers after rst_n");
    write_config(1'b1);
    lens_cell_report(2, 5, 1, 9, 1, 3);
    settle("after rst_n in traffic");

    // An APB access while the core is in reset ends with pslverr and no effect
    fork
      core_reset(300, random_phase());
      begin
        wait_cycles(60);
        apb_call(1'b1, REG_HSTEP, 32'h1234, 1'b1, 1'b0, data, error, status);
        if (status != 0 || !error) bench_error("APB write during core reset did not end with pslverr");
        apb_call(1'b0, REG_ID, 32'h0, 1'b1, 1'b0, data, error, status);
        if (status != 0 || !error) bench_error("APB read during core reset did not end with pslverr");
      end
    join
    wait_out_of_reset();
    check_registers("after writes during core reset", 1'b0);

    // presetn alone in mid-traffic: the core runs on
    write_config(1'b1);
    lens_cell_report(3, 5, 2, 9, 2, 3);
    queue_frame(frame_lines, frame_width, 0, 0);
    queue_frame(frame_lines, frame_width, 0, 0);
    wait_cycles(500);
    apb_reset(8, random_phase());
    access_after_reset("presetn in traffic");
    check_registers("registers after presetn");
    wait_drain();
    close_output_frame();
    settle("after presetn in traffic");

    // R6 each reset in each cycle of an APB transfer
    sink_mode = 0;
    for (int offset = 0; offset < 70; offset++) reset_in_transfer(1'b0, offset);
    $display("%0t ns: presetn in each cycle of a transfer done", $realtime);
    for (int offset = 0; offset < 70; offset++) reset_in_transfer(1'b1, offset);
    $display("%0t ns: rst_n in each cycle of a transfer done", $realtime);

    // S2 both resets in each cycle of a transfer, released in either order
    for (int offset = 0; offset < 70; offset += 2) reset_both_in_transfer(offset + int'(rnd(6) % 2));
    $display("%0t ns: both resets in each cycle of a transfer done", $realtime);

    // M15 both resets together from random start states, then an access at once
    for (int round = 0; round < 3; round++) begin
      write_config(1'b1);
      lens_cell_report(1 + 3 * round, 5, 1 + round, 9, round, 3);
      queue_frame(frame_lines, frame_width, 0, 0);
      wait_cycles(rnd_range(6, 50, 1500));
      if (round == 1) begin
        reset_both(85);
      end else begin
        fork
          core_reset(64, random_phase());
          begin
            #(period_ns * 0.3);
            apb_reset(8, random_phase());
          end
        join
      end
      access_after_reset("both resets");
      wait_drain();
      close_output_frame();
      reg_expect(REG_STATUS, 32'h0, 32'hFFFF_F7FF, "STATUS after both resets");
      check_registers("registers after both resets");
      write_config(1'b1);
      lens_cell_report(4, 7 + round, 3, 2, 2, 8);
      settle("after both resets");
    end
  endtask

  // Line times at full rate

  localparam int AMBIGUOUS = -2;
  localparam int STALL_LIMIT = 80;
  localparam int STALL_LIMIT_LINE0 = 157;

  typedef struct {
    longint first;
    int gap;
    int beats;
    bit sof;
    bit cut;
  } line_record_t;

  bit stall_watch = 0;
  line_record_t line_records [$];
  longint stall_first = -1;
  int stall_beats = 0;
  bit stall_sof = 0;
  bit stall_steady = 0;
  bit stall_last_eol = 0;
  longint sof_cycle_of [int];
  int frame_grid [int];
  int stall_frames_checked = 0;
  int stall_open_frame = -1;
  int stall_longest = 0;

  // Moves, each with its grid and the cycle at which STATUS.3 was seen, or -1
  longint move_cycle [$];
  int move_grid [$];
  longint move_ready [$];

  // Read the monitor's records between edges, once each edge has been handled
  always @(negedge clk) begin
    if (stall_watch) begin
      // Time each line from its first beat to the next line's first beat
      if (in_fire && in_queue.size() > 0) begin
        in_beat_t b;
        b = in_queue[in_queue.size() - 1];
        if (b.x == 0) begin
          if (stall_first >= 0 && stall_steady) begin
            line_record_t r;
            r.first = stall_first;
            r.gap = int'(b.accepted - stall_first);
            r.beats = stall_beats;
            r.sof = stall_sof;
            r.cut = b.sof && !stall_last_eol;
            line_records.push_back(r);
          end
          stall_first = b.accepted;
          stall_beats = 0;
          stall_sof = b.sof;
          stall_steady = 1'b1;
        end
        stall_beats++;
        stall_last_eol = b.eol;
        if (b.sof) sof_cycle_of[b.frame] = b.accepted;
      end

      // A line that the source left idle is not timed
      if (pix_in_valid !== 1'b1) stall_steady = 1'b0;

      // Note the one grid that each finished frame used
      if (frames_checked == stall_frames_checked + 1 && stall_open_frame >= 0) begin
        frame_grid[stall_open_frame] = last_frame_set.size() == 1 ? last_frame_set[0] : AMBIGUOUS;
      end
    end else begin
      stall_first = -1;
    end
    stall_frames_checked = frames_checked;
    stall_open_frame = out_frame;
  end

  // Start of the first frame from a cycle on that used only the given grid, or -1
  function automatic longint first_swap(int grid, longint from);
    longint found;
    found = -1;
    foreach (frame_grid[f]) begin
      if (frame_grid[f] == grid && sof_cycle_of.exists(f) && sof_cycle_of[f] >= from) begin
        if (found < 0 || sof_cycle_of[f] < found) found = sof_cycle_of[f];
      end
    end
    return found;
  endfunction

  // A line-0 job may run or wait from a move until its grid is seen ready or in use, or to the end
  function automatic void line0_windows(output longint open_at [$], output longint close_at [$]);
    open_at.delete();
    close_at.delete();
    foreach (move_cycle[m]) begin
      longint close;
      close = first_swap(move_grid[m], move_cycle[m]);
      if (move_ready[m] >= 0 && (close < 0 || move_ready[m] < close)) close = move_ready[m];
      open_at.push_back(move_cycle[m]);
      close_at.push_back(close < 0 ? 64'h7FFF_FFFF_FFFF_FFFF : close);
    end
  endfunction

  // Hold each short line to 80 cycles, or 157 where a line-0 job may run or wait at its start.
  // The window is taken from the move to the first sight of its grid, so it is never too short.
  task automatic judge_stalls(string part);
    int lines;
    int waited;
    int longest;
    int longest_free;
    int cut_free;
    int cut_waited;
    longint open_at [$];
    longint close_at [$];
    line0_windows(open_at, close_at);
    lines = 0;
    waited = 0;
    longest = 0;
    longest_free = 0;
    cut_free = 0;
    cut_waited = 0;
    foreach (line_records[i]) begin
      line_record_t r;
      bit waiting;
      r = line_records[i];
      if (r.beats >= 80) continue;
      waiting = 1'b0;
      foreach (open_at[w]) begin
        if (r.first >= open_at[w] && r.first < close_at[w]) waiting = 1'b1;
      end
      lines++;
      if (r.gap > longest) longest = r.gap;
      if (waiting) begin
        waited++;
        if (r.cut && r.gap < 76) cut_waited++;
      end else begin
        if (r.gap > longest_free) longest_free = r.gap;
        if (r.cut && r.gap < 76) cut_free++;
      end
      if (r.gap > STALL_LIMIT_LINE0) begin
        bench_error($sformatf("%s: line of %0d beats from cycle %0d took %0d cycles, over %0d", part, r.beats, r.first,
                              r.gap, STALL_LIMIT_LINE0));
      end else if (!waiting && r.gap > STALL_LIMIT) begin
        bench_error($sformatf("%s: line of %0d beats from cycle %0d with no line-0 job took %0d cycles, over %0d",
                              part, r.beats, r.first, r.gap, STALL_LIMIT));
      end
    end
    if (longest > stall_longest) stall_longest = longest;
    $display("%0t ns: %s: %0d short lines timed, %0d where a line-0 job may run or wait", $realtime, part, lines, waited);
    $display("%0t ns: %s: longest %0d cycles, %0d without a line-0 job", $realtime, part, longest, longest_free);
    $display("%0t ns: %s: %0d starts of frame in mid-line during the next line's setup, %0d where a line-0 job may wait",
             $realtime, part, cut_free + cut_waited, cut_waited);
    if (lines == 0) bench_error($sformatf("%s: no short line was timed", part));
    line_records.delete();
  endtask

  // Report a move and return its grid and cycle
  task automatic move_in_cell(int zn, int fn, int inum, output int grid, output longint report);
    int grids_before;
    grids_before = cand_count;
    lens_cell_report(2, zn, 1, fn, 1, inum);
    grid = cand_count - 1;
    report = cycle;
    if (cand_count == grids_before) bench_error("bench: the move gave no new grid");
    move_cycle.push_back(report);
    move_grid.push_back(grid);
    move_ready.push_back(-1);
  endtask

  // Queue frames of short lines for about the given number of cycles, with 1 to max_lines lines a frame.
  // The last line of a frame ends without an end of line in cut_pct percent of frames, before its next-line
  // job can end, so the next start of frame arrives in mid-line while that job runs.
  task automatic queue_short_frames(int cycles, int max_lines, int cut_pct);
    int queued;
    queued = 0;
    while (queued < cycles) begin
      int lines;
      lines = rnd_range(8, 1, max_lines);
      for (int y = 0; y < lines; y++) begin
        int beats;
        bit cut;
        cut = y == lines - 1 && rnd_pct(8, cut_pct);
        beats = cut ? rnd_range(8, 1, 60) : rnd_range(8, 1, 79);
        queued += cut ? beats : 80;
        for (int b = 0; b < beats; b++) begin
          source_item_t item;
          item.data = {pixel_value(), pixel_value()};
          item.sof = y == 0 && b == 0;
          item.eol = !cut && b == beats - 1;
          item.gap = 0;
          source_queue.push_back(item);
        end
      end
    end
  endtask

  // Queue frames of a line 0 of 10 beats and a line 1 of 70 beats without an end of line. The next start of
  // frame cuts line 1 before the job for line 2 can end.
  localparam int CUT_LINE0_BEATS = 10;
  localparam int CUT_LINE1_BEATS = 70;
  localparam int CUT_WAITED = (STALL_LIMIT + STALL_LIMIT_LINE0) / 2;

  task automatic queue_cut_frames(int frames);
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < CUT_LINE0_BEATS + CUT_LINE1_BEATS; b++) begin
        source_item_t item;
        item.data = {pixel_value(), pixel_value()};
        item.sof = b == 0;
        item.eol = b == CUT_LINE0_BEATS - 1;
        item.gap = 0;
        source_queue.push_back(item);
      end
    end
  endtask

  // Longest line 0 of the given beats that began at or after a cycle
  function automatic int longest_line0(int beats, longint from);
    int longest;
    longest = 0;
    foreach (line_records[i]) begin
      line_record_t r;
      r = line_records[i];
      if (r.sof && r.beats == beats && r.first >= from && r.gap > longest) longest = r.gap;
    end
    return longest;
  endfunction

  // short_lines: a new grid swaps in while short lines or one-beat frames flow, within bounded line times
  task automatic run_short_lines();
    bit [31:0] status;
    bit [31:0] data;
    int first_sof;
    int grid;
    int beats;
    int polls;
    bit busy_seen;
    bit done_seen;
    longint report;
    longint ready;
    longint first;
    longint swap;
    int cut_longest;
    int cut_shift [4] = '{0, 74, 37, 111};
    source_mode = 0;
    sink_mode = 0;
    plan_standard(52, 400);
    want_vstep = (12 << 20) / 400;
    power_on();
    write_config(1'b1);
    lens_cell_report(2, 5, 1, 9, 1, 3);
    settle("short_lines bring-up", 8, 52);
    stall_watch = 1'b1;

    // Move inside the cell during a frame of 400 lines of 26 beats, the next frame right behind it
    first_sof = sof_count;
    queue_frame(400, 52, 0, 0);
    queue_frame(8, 52, 0, 0);
    wait (sof_count > first_sof && in_y >= 10);
    move_in_cell(11, 4, 12, grid, report);
    $display("%0t ns: short_lines: move at line %0d of 400", $realtime, in_y);

    // Poll STATUS until the swap is ready, while the 400 lines flow
    ready = -1;
    busy_seen = 1'b0;
    done_seen = 1'b0;
    polls = 0;
    while (sof_count == first_sof + 1) begin
      read_status(status);
      polls++;
      if (status[ST_BLEND_BUSY] && !busy_seen) begin
        $display("%0t ns: short_lines: blend running at line %0d (STATUS %h)", $realtime, in_y, status);
        busy_seen = 1'b1;
      end
      if (busy_seen && !status[ST_BLEND_BUSY] && !done_seen) begin
        reg_read(REG_REBLEND_CYCLES, data);
        $display("%0t ns: short_lines: blend done at line %0d, REBLEND_CYCLES %0d (STATUS %h)", $realtime, in_y, data,
                 status);
        done_seen = 1'b1;
      end
      if (status[ST_SWAP_READY]) begin
        if (sof_count == first_sof + 1) ready = cycle;
        break;
      end
    end
    if (ready < 0) begin
      bench_error($sformatf("short_lines: STATUS.3 never read 1 during the 400 short lines (%0d reads in %0d cycles, STATUS %h)",
                            polls, cycle - report, status));
    end else begin
      $display("%0t ns: short_lines: STATUS.3 reads 1 at line %0d of 400, %0d cycles after the move", $realtime, in_y,
               ready - report);
    end
    wait_drain();
    close_output_frame();
    check_latest("short_lines frame after the 400 short lines");
    move_ready[move_ready.size() - 1] = ready;
    judge_stalls("short_lines frame of 400 short lines");

    // Move, then frames of one beat each, one a cycle, with no end of line
    settle("short_lines before one-beat frames", 8, 52);
    move_in_cell(2, 13, 7, grid, report);
    verbose = 1'b0;
    beats = accepted_beats;
    for (int k = 0; k < 3000; k++) begin
      source_item_t item;
      item.data = {16'h4000 | 16'(rnd(8)), 16'h4000 | 16'(rnd(8))};
      item.sof = 1'b1;
      item.eol = 1'b0;
      item.gap = 0;
      source_queue.push_back(item);
    end
    wait (accepted_beats > beats);
    first = last_accept;
    $display("%0t ns: short_lines: 3000 one-beat frames started", $realtime);
    wait_drain();
    close_output_frame();
    verbose = 1'b1;
    if (accepted_beats - beats != 3000 || last_accept - first + 1 != 3000) begin
      bench_error($sformatf("short_lines: %0d one-beat frames took %0d cycles, not one a cycle", accepted_beats - beats,
                            last_accept - first + 1));
    end

    // A start of frame takes the grid as soon as its line 0 is ready, so STATUS.3 is too brief to poll here;
    // the frames that use the new grid show that it became ready while they flowed
    swap = first_swap(grid, report);
    if (swap < 0 || swap > last_accept) begin
      bench_error("short_lines: the new grid never swapped in while the one-beat frames flowed");
    end else begin
      $display("%0t ns: short_lines: the new grid swapped in %0d cycles after the move, frame %0d of 3000", $realtime,
               swap - report, swap - first + 1);
    end
    check_latest("short_lines end of the one-beat frames");
    judge_stalls("short_lines one-beat frames");

    // Frames of short lines cut by starts of frame, first with no grid waiting
    settle("short_lines before frames of short lines", 8, 52);
    queue_short_frames(3000, 4, 50);
    wait_drain();
    close_output_frame();
    judge_stalls("short_lines frames of short lines, lens parked");

    // Then a move at the start of each round. The tracker's 53 to 85 cycles and a blend of about 890 put
    // the line-0 job's request 940 to 1,000 cycles after the move, where every frame is cut in mid-line.
    for (int round = 0; round < 24; round++) begin
      move_in_cell(2 + (round * 5) % 13, 3 + (round * 7) % 11, 1 + (round * 3) % 14, grid, report);
      queue_short_frames(850, 4, 50);
      queue_short_frames(400, 1, 100);
      queue_short_frames(1200, 4, 50);
      wait_drain();
      close_output_frame();
      check_latest($sformatf("short_lines round %0d", round));
    end
    judge_stalls("short_lines frames of short lines, a move each round");

    // Cut frames: a start of frame ends line 1 while its next-line job runs and a line-0 job waits.
    // The same move from the same place ends its blend at the same cycle. The frames repeat every
    // 148 cycles, and the cut job runs for 70 of them, so one of the first two shifts puts the blend's
    // end inside it. A line 0 past CUT_WAITED cycles waited for the line-0 job and for its own.
    settle("short_lines before cut frames", 8, 52);
    move_in_cell(4, 4, 4, grid, report);
    settle("short_lines at the home position", 8, 52);
    cut_longest = 0;
    for (int attempt = 0; attempt < 4 && cut_longest <= CUT_WAITED; attempt++) begin
      longint from;
      int longest;

      // Move, wait for the attempt's shift, then send frames past the swap
      move_in_cell(12, 11, 10, grid, report);
      wait_cycles(cut_shift[attempt]);
      from = cycle;
      queue_cut_frames(10);
      wait_drain();
      close_output_frame();
      longest = longest_line0(CUT_LINE0_BEATS, from);
      $display("%0t ns: short_lines: cut frames, attempt %0d: from %0d cycles after the move, longest line 0 %0d cycles",
               $realtime, attempt, from - report, longest);
      if (longest > cut_longest) cut_longest = longest;

      // Return home
      settle($sformatf("short_lines after cut frames, attempt %0d", attempt), 8, 52);
      move_in_cell(4, 4, 4, grid, report);
      settle($sformatf("short_lines home again, attempt %0d", attempt), 8, 52);
    end
    judge_stalls("short_lines cut frames");
    if (cut_longest <= CUT_WAITED) begin
      bench_error($sformatf("short_lines: no line 0 of the cut frames waited for a line-0 job (longest %0d cycles)",
                            cut_longest));
    end
    $display("%0t ns: short_lines: cut frames: line 0 with a line-0 job waiting took %0d cycles, %s the bound of %0d",
             $realtime, cut_longest, cut_longest == STALL_LIMIT_LINE0 ? "reaching" : "short of", STALL_LIMIT_LINE0);
    stall_watch = 1'b0;
    $display("%0t ns: short_lines: longest short line %0d cycles", $realtime, stall_longest);
  endtask

  // tall_frame: lines past the frame, beyond line 8191 too, stay on the last grid row with their own channel
  task automatic run_tall_frame();
    int lines;
    int row;
    int phase;
    source_mode = 0;
    sink_mode = 0;
    plan_standard(64, 8191);
    want_vstep = 1537;
    power_on();
    write_config(1'b1);
    lens_cell_report(3, 6, 2, 10, 1, 5);
    settle("tall_frame bring-up", 4, 64);

    // The bench counts lines without wrapping, so line 8193 lies on the last row
    axis_position(8193, want_vstep, V_CELLS, row, phase);
    if (row != V_CELLS || phase != 0) bench_error($sformatf("bench: line 8193 at row %0d phase %0d", row, phase));

    // Send 8,191 lines and 600 more, one beat each
    lines = 8191 + 600;
    queue_frame(lines, 2, 0, 0);
    while (source_queue.size() > 0) begin
      wait_cycles(50000);
      $display("%0t ns: tall_frame: line %0d of %0d, %0d beats checked, %0d errors", $realtime, in_y, lines,
               output_beats, error_count);
    end
    wait_drain(1000000);
    close_output_frame();
    reg_expect(REG_STATUS, 32'h0, 32'h800, "tall_frame frame over after 8191 lines");
    check_latest("tall_frame");
  endtask

  // bist_refused: a refused start keeps STATUS.7, an accepted one clears it until the run ends
  task automatic run_bist_refused();
    bit [31:0] status;
    bit [31:0] result;
    int reads;
    source_mode = 0;
    sink_mode = 0;
    plan_standard(64, 3);
    power_on();

    // Run BIST from idle
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_status_bit(ST_BIST_DONE, 1'b1, 40000, "bist_refused first run");
    reg_expect(REG_STATUS, 32'h180, 32'hFFF, "bist_refused after the first run");
    reg_read(REG_BIST_RESULT, result);
    report_bist_result(result);

    // Start a frame of three lines and send its first line
    reg_write(REG_HEIGHT, 32'h3);
    reg_write(REG_COMMIT, 32'h1);
    wait_commit_applied();
    queue_frame(1, 64, 0, 0);
    wait_drain();
    reg_expect(REG_STATUS, 32'h980, 32'hFFF, "bist_refused frame in progress");

    // Start BIST during the frame
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(50);
    reg_expect(REG_STATUS, 32'hB80, 32'hFFF, "bist_refused start refused during a frame");

    // End the frame
    queue_frame(2, 64, 0, 0, 1'b0);
    wait_drain();
    close_output_frame();
    reg_expect(REG_STATUS, 32'h380, 32'hFFF, "bist_refused frame over");

    // Start BIST again: STATUS.7 stays 0 while it runs
    reg_write(REG_BIST_CTRL, 32'h1);
    reads = 0;
    forever begin
      read_status(status);
      if (!status[ST_BIST_BUSY]) break;
      reads++;
      if (status[11:0] != 12'h040) bench_error($sformatf("bist_refused: STATUS %h while BIST runs, expected 040", status));
      wait_cycles(200);
    end
    $display("%0t ns: bist_refused: %0d reads while BIST ran", $realtime, reads);
    if (reads == 0) bench_error("bist_refused: the second BIST start was not accepted");
    wait_status_bit(ST_BIST_DONE, 1'b1, 40000, "bist_refused second run");
    reg_expect(REG_STATUS, 32'h180, 32'hFFF, "bist_refused after the second run");
    reg_read(REG_BIST_RESULT, result);
    report_bist_result(result);

    // Frames pass at unity gain
    send_frame(3, 64);
    check_latest("bist_refused frame after BIST");
  endtask

  // Main

  task automatic finish_run();
    if (latency_beats > 0) begin
      $display("%0t ns: latency over %0d beats without back-pressure: min %0d max %0d", $realtime, latency_beats,
               latency_min, latency_max);
      if (latency_min != latency_max) bench_error($sformatf("pixel latency varies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max > 10) bench_error($sformatf("pixel latency %0d cycles is over 10", latency_max));
      $display("FIGURE pixel_latency_cycles %0d", latency_max);
    end
    if (test_name == "throughput") $display("FIGURE pixels_per_cycle %.4f", throughput_figure);
    if (test_name == "full_load") $display("FIGURE reblend_cycles %0d", reblend_figure);
    $display("%0t ns: %s: %0d frames checked (%0d failed), %0d output beats, %0d candidates, %0d AXI bursts, %0d errors",
             $realtime, test_name, frames_checked, frames_failed, output_beats, cand_count, axi_burst_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (clocks_ready);
    model_registers_reset();
    $timeformat(-9, 0, "", 0);
    $display("%0t ns: run %s, seed %0d, clk period %.3f ns", $realtime, test_name, seed, period_ns);
    // Allow each run about three times its usual length
    case (test_name)
      "resets", "lens_motion": watchdog_ns = 300000.0;
      "apb_commit": watchdog_ns = 250000.0;
      "mbist", "geometry", "lens_edges", "throughput": watchdog_ns = 150000.0;
      "short_lines": watchdog_ns = 300000.0;
      "tall_frame": watchdog_ns = 2000000.0;
      "bist_refused": watchdog_ns = 40000.0;
      default: watchdog_ns = 100000.0;
    endcase
    case (test_name)
      "full_load": run_full_load();
      "partial_load": run_partial_load();
      "idle": run_idle();
      "throughput": run_throughput();
      "mbist": run_mbist();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "lens_motion": run_lens_motion();
      "lens_edges": run_lens_edges();
      "apb_commit": run_apb_commit();
      "axi_errors": run_axi_errors();
      "geometry": run_geometry();
      "short_lines": run_short_lines();
      "tall_frame": run_tall_frame();
      "bist_refused": run_bist_refused();
      default: bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs or keeps failing
  initial begin
    wait (clocks_ready);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        bench_error($sformatf("watchdog: run %s still going at %0t ns", test_name, $realtime));
        finish_run();
      end
      if (error_count > error_limit) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

endmodule
