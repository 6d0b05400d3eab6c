// Clock-gate and macro-enable check

`timescale 1ns/1ps

module gate_check_top;
  import lsc_tb_pkg::*;

  yardang_lsc_tb bench ();

  localparam int GATES = 8;
  localparam int MACROS = 14;
  localparam int TRACKER = 0;
  localparam int PREFETCH = 1;
  localparam int BLEND = 2;
  localparam int ROW = 3;
  localparam int LANE = 4;
  localparam int MBIST = 5;
  localparam int CORNER = 6;
  localparam int WORKING = 7;

  // Longest work after its cause: a re-blend takes at most 924 cycles, a line-0 job at most 78 and a BIST
  // run about 5,130. A tracker computation takes at most 85 cycles (specification, Lens tracking), and the
  // tracker gets a bound of its own.
  localparam longint TRACK_CYCLES = 128;
  localparam longint SETTLE_CYCLES = 1200;
  localparam longint BIST_CYCLES = 6000;
  localparam longint RESET_CYCLES = 8;
  localparam int LANE_QUIET_CYCLES = 2;

  string gate_name [GATES] = '{"tracker", "prefetch", "blend", "row", "lane", "mbist", "corner", "working"};

  logic [GATES-1:0] gate_enable;
  logic [MACROS-1:0] macro_enable;

  // Probe gate and macro enables
`ifdef GATE_CHECK_NETLIST
  assign gate_enable[TRACKER] = bench.dut.\u_cg_tracker.u_icg .ENA;
  assign gate_enable[PREFETCH] = bench.dut.\u_cg_prefetch.u_icg .ENA;
  assign gate_enable[BLEND] = bench.dut.\u_cg_blend.u_icg .ENA;
  assign gate_enable[ROW] = bench.dut.\u_cg_row.u_icg .ENA;
  assign gate_enable[LANE] = bench.dut.\u_cg_lane.u_icg .ENA;
  assign gate_enable[MBIST] = bench.dut.\u_cg_mbist.u_icg .ENA;
  assign gate_enable[CORNER] = bench.dut.\u_cg_corner.u_icg .ENA;
  assign gate_enable[WORKING] = bench.dut.\u_cg_working.u_icg .ENA;
  assign macro_enable[0] = bench.dut.\u_corner_bank[0].u_sram.u_macro .ce_in;
  assign macro_enable[1] = bench.dut.\u_corner_bank[1].u_sram.u_macro .ce_in;
  assign macro_enable[2] = bench.dut.\u_corner_bank[2].u_sram.u_macro .ce_in;
  assign macro_enable[3] = bench.dut.\u_corner_bank[3].u_sram.u_macro .ce_in;
  assign macro_enable[4] = bench.dut.\u_corner_bank[4].u_sram.u_macro .ce_in;
  assign macro_enable[5] = bench.dut.\u_corner_bank[5].u_sram.u_macro .ce_in;
  assign macro_enable[6] = bench.dut.\u_corner_bank[6].u_sram.u_macro .ce_in;
  assign macro_enable[7] = bench.dut.\u_corner_bank[7].u_sram.u_macro .ce_in;
  assign macro_enable[8] = bench.dut.\u_corner_bank[8].u_sram.u_macro .ce_in;
  assign macro_enable[9] = bench.dut.\u_corner_bank[9].u_sram.u_macro .ce_in;
  assign macro_enable[10] = bench.dut.\u_corner_bank[10].u_sram.u_macro .ce_in;
  assign macro_enable[11] = bench.dut.\u_corner_bank[11].u_sram.u_macro .ce_in;
  assign macro_enable[12] = bench.dut.\u_working_bank[0].u_sram.u_macro .ce_in;
  assign macro_enable[13] = bench.dut.\u_working_bank[1].u_sram.u_macro .ce_in;
`else
  assign gate_enable[TRACKER] = bench.dut.u_cg_tracker.u_icg.ENA;
  assign gate_enable[PREFETCH] = bench.dut.u_cg_prefetch.u_icg.ENA;
  assign gate_enable[BLEND] = bench.dut.u_cg_blend.u_icg.ENA;
  assign gate_enable[ROW] = bench.dut.u_cg_row.u_icg.ENA;
  assign gate_enable[LANE] = bench.dut.u_cg_lane.u_icg.ENA;
  assign gate_enable[MBIST] = bench.dut.u_cg_mbist.u_icg.ENA;
  assign gate_enable[CORNER] = bench.dut.u_cg_corner.u_icg.ENA;
  assign gate_enable[WORKING] = bench.dut.u_cg_working.u_icg.ENA;
  assign macro_enable[0] = bench.dut.u_corner_bank[0].u_sram.u_macro.ce_in;
  assign macro_enable[1] = bench.dut.u_corner_bank[1].u_sram.u_macro.ce_in;
  assign macro_enable[2] = bench.dut.u_corner_bank[2].u_sram.u_macro.ce_in;
  assign macro_enable[3] = bench.dut.u_corner_bank[3].u_sram.u_macro.ce_in;
  assign macro_enable[4] = bench.dut.u_corner_bank[4].u_sram.u_macro.ce_in;
  assign macro_enable[5] = bench.dut.u_corner_bank[5].u_sram.u_macro.ce_in;
  assign macro_enable[6] = bench.dut.u_corner_bank[6].u_sram.u_macro.ce_in;
  assign macro_enable[7] = bench.dut.u_corner_bank[7].u_sram.u_macro.ce_in;
  assign macro_enable[8] = bench.dut.u_corner_bank[8].u_sram.u_macro.ce_in;
  assign macro_enable[9] = bench.dut.u_corner_bank[9].u_sram.u_macro.ce_in;
  assign macro_enable[10] = bench.dut.u_corner_bank[10].u_sram.u_macro.ce_in;
  assign macro_enable[11] = bench.dut.u_corner_bank[11].u_sram.u_macro.ce_in;
  assign macro_enable[12] = bench.dut.u_working_bank[0].u_sram.u_macro.ce_in;
  assign macro_enable[13] = bench.dut.u_working_bank[1].u_sram.u_macro.ce_in;
`endif

  // Causes of work at the ports
  longint cycle = 0;
  longint last_cause = 0;
  longint last_track = 0;
  longint last_bist = -BIST_CYCLES;
  longint reset_edges = 0;
  int reset_low_edges = 0;
  bit armed = 1'b0;
  int in_flight = 0;
  int bursts_open = 0;
  int lane_quiet = 0;

  // Judged cycles and failures
  longint settled_cycles = 0;
  longint lane_cycles = 0;
  longint tracker_cycles = 0;
  longint mbist_cycles = 0;
  longint access_cycles = 0;
  longint settle_longest = 0;
  longint track_longest = 0;
  int failures = 0;
  int rule_failures [string];

  // Report a rule's first failures
  function automatic void gate_error(string rule, string message);
    failures++;
    if (!rule_failures.exists(rule)) rule_failures[rule] = 0;
    rule_failures[rule]++;
    if (rule_failures[rule] <= 3) bench_error({"gate-check: ", message});
  endfunction

  function automatic string gate_list(logic [GATES-1:0] gates);
    string s;
    s = "";
    for (int g = 0; g < GATES; g++) begin
      if (gates[g] !== 1'b0) s = {s, s == "" ? "" : ", ", gate_name[g]};
    end
    return s;
  endfunction

  function automatic string macro_list(logic [MACROS-1:0] macros);
    string s;
    s = "";
    for (int m = 0; m < MACROS; m++) begin
      if (macros[m] !== 1'b0) s = {s, s == "" ? "" : ", ", $sformatf("%0d", m)};
    end
    return s;
  endfunction

  // Sample each cycle at the falling edge
  always @(negedge bench.clk) begin
    bit in_reset;
    bit accept;
    bit transfer;
    bit apb_commit;
    bit apb_bist;
    bit axi_active;
    cycle++;

    // Count core reset edges
    if (bench.rst_n !== 1'b1) begin
      reset_edges = 0;
      reset_low_edges++;
    end else begin
      reset_edges++;
      reset_low_edges = 0;
    end

    // Judge nothing before the logic reset of the first core reset has acted
    if (reset_low_edges >= 5) armed = 1'b1;
    in_reset = bench.rst_n !== 1'b1 || reset_edges < RESET_CYCLES;

    // Track beats and bursts
    accept = bench.pix_in_valid === 1'b1 && bench.pix_in_ready === 1'b1;
    transfer = bench.pix_out_valid === 1'b1 && bench.pix_out_ready === 1'b1;
    axi_active = bench.m_axi_arvalid === 1'b1 || bench.m_axi_rvalid === 1'b1 || bursts_open != 0;
    if (bench.m_axi_arvalid === 1'b1 && bench.m_axi_arready === 1'b1) bursts_open++;
    if (bench.m_axi_rvalid === 1'b1 && bench.m_axi_rready === 1'b1 && bench.m_axi_rlast === 1'b1) bursts_open--;
    apb_commit = bench.apb_psel && bench.apb_pwrite && bench.apb_paddr == REG_COMMIT;
    apb_bist = bench.apb_psel && bench.apb_pwrite && bench.apb_paddr == REG_BIST_CTRL;

    // Note causes of work
    if (in_reset) begin
      last_cause = cycle;
      last_track = cycle;
    end
    if (bench.lens_valid || apb_commit || apb_bist || bench.presetn !== 1'b1) begin
      last_cause = cycle;
      last_track = cycle;
    end

    // A commit that waits for the end of a frame is applied at a line end or a start of frame
    if (accept && (bench.pix_in_sof || bench.pix_in_eol)) last_track = cycle;
    if (accept || in_flight != 0 || transfer || axi_active) last_cause = cycle;
    if (apb_bist) last_bist = cycle;

    // Cover a whole BIST run
    if (cycle - last_bist <= BIST_CYCLES) begin
      last_cause = cycle;
      last_track = cycle;
    end

    if (armed) begin
      // Note the longest delays
      if ((gate_enable !== '0 || macro_enable !== '0) && cycle - last_cause > settle_longest) settle_longest = cycle - last_cause;
      if (gate_enable[TRACKER] !== 1'b0 && cycle - last_track > track_longest) track_longest = cycle - last_track;

      // Group gates follow their users
      if (gate_enable[CORNER] !== (gate_enable[PREFETCH] | gate_enable[BLEND] | gate_enable[MBIST])) begin
        gate_error("group", $sformatf("corner gate enable %b with prefetch %b, blend %b, mbist %b", gate_enable[CORNER],
                             gate_enable[PREFETCH], gate_enable[BLEND], gate_enable[MBIST]));
      end
      if (gate_enable[WORKING] !== (gate_enable[BLEND] | gate_enable[ROW] | gate_enable[MBIST])) begin
        gate_error("group", $sformatf("working gate enable %b with blend %b, row %b, mbist %b", gate_enable[WORKING],
                             gate_enable[BLEND], gate_enable[ROW], gate_enable[MBIST]));
      end

      // Enable macros only under a clock
      for (int m = 0; m < MACROS; m++) begin
        if (macro_enable[m] !== 1'b0) begin
          access_cycles++;
          if (macro_enable[m] !== 1'b1 || gate_enable[m < 12 ? CORNER : WORKING] !== 1'b1) begin
            gate_error("access", $sformatf("macro %0d ce_in %b while its group gate enable is %b", m, macro_enable[m],
                                 gate_enable[m < 12 ? CORNER : WORKING]));
          end
        end
      end

      // Close every gate when idle
      if (cycle - last_cause > SETTLE_CYCLES) begin
        settled_cycles++;
        if (gate_enable !== '0 || macro_enable !== '0) begin
          gate_error("idle", $sformatf("idle for %0d cycles, but gates on: %s; macros enabled: %s", cycle - last_cause,
                               gate_list(gate_enable), macro_list(macro_enable)));
        end
      end

      // Close the lane gate without beats
      if (!in_reset && lane_quiet >= LANE_QUIET_CYCLES) begin
        lane_cycles++;
        if (gate_enable[LANE] !== 1'b0) gate_error("lane", $sformatf("lane gate on with no beat in flight for %0d cycles", lane_quiet));
      end

      // Close the tracker gate when done
      if (cycle - last_track > TRACK_CYCLES) begin
        tracker_cycles++;
        if (gate_enable[TRACKER] !== 1'b0) begin
          gate_error("tracker", $sformatf("tracker gate on %0d cycles after the last lens report or commit", cycle - last_track));
        end
      end

      // Close the mbist gate outside BIST
      if (!in_reset && cycle - last_bist > BIST_CYCLES) begin
        mbist_cycles++;
        if (gate_enable[MBIST] !== 1'b0) gate_error("mbist", "mbist gate on with no BIST start");
      end
    end

    // Count quiet lane cycles after judging this one, since a gate enable follows its wake by a cycle
    if (in_reset) in_flight = 0;
    else in_flight += int'(accept) - int'(transfer);
    if (in_reset) bursts_open = 0;
    lane_quiet = (accept || in_flight != 0 || in_reset) ? 0 : lane_quiet + 1;
  end

  // Hold one cell of one macro at 1, as a stuck-at fault that the memory BIST must find
  int fault_macro = -1;
  int fault_word = 250;
  int fault_bit = 17;

  initial begin
    if ($value$plusargs("mbist_fault=%d", fault_macro)) begin
      void'($value$plusargs("mbist_fault_word=%d", fault_word));
      void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
      if (fault_macro < 0 || fault_macro >= MACROS || fault_word < 0 || fault_word > 255 || fault_bit < 0 || fault_bit > 63) begin
        $fatal(1, "gate-check: +mbist_fault=%0d word %0d bit %0d is out of range", fault_macro, fault_word, fault_bit);
      end
      $display("gate-check: bit %0d of word %0d in macro %0d is stuck at 1", fault_bit, fault_word, fault_macro);
    end
  end

  // Deposit the stuck value after every clock edge, so that every read sees it whatever was written
  always @(negedge bench.clk) begin
    if (fault_macro >= 0) begin
      case (fault_macro)
`ifdef GATE_CHECK_NETLIST
        0: bench.dut.\u_corner_bank[0].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        1: bench.dut.\u_corner_bank[1].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        2: bench.dut.\u_corner_bank[2].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        3: bench.dut.\u_corner_bank[3].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        4: bench.dut.\u_corner_bank[4].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        5: bench.dut.\u_corner_bank[5].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        6: bench.dut.\u_corner_bank[6].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        7: bench.dut.\u_corner_bank[7].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        8: bench.dut.\u_corner_bank[8].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        9: bench.dut.\u_corner_bank[9].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        10: bench.dut.\u_corner_bank[10].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        11: bench.dut.\u_corner_bank[11].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        12: bench.dut.\u_working_bank[0].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
        13: bench.dut.\u_working_bank[1].u_sram.u_macro .mem[fault_word][fault_bit] = 1'b1;
`else
        0: bench.dut.u_corner_bank[0].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        1: bench.dut.u_corner_bank[1].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        2: bench.dut.u_corner_bank[2].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        3: bench.dut.u_corner_bank[3].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        4: bench.dut.u_corner_bank[4].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        5: bench.dut.u_corner_bank[5].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        6: bench.dut.u_corner_bank[6].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        7: bench.dut.u_corner_bank[7].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        8: bench.dut.u_corner_bank[8].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        9: bench.dut.u_corner_bank[9].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        10: bench.dut.u_corner_bank[10].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        11: bench.dut.u_corner_bank[11].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        12: bench.dut.u_working_bank[0].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
        13: bench.dut.u_working_bank[1].u_sram.u_macro.mem[fault_word][fault_bit] = 1'b1;
`endif
        default: ;
      endcase
    end
  end

  // Report what each rule judged
  final begin
    bit enough;
    enough = lane_cycles > 0 && tracker_cycles > 0 && (bench.test_name != "idle" || settled_cycles >= 3000);
    $display("gate-check: run %s: %0d idle cycles judged for every gate and macro, %0d for the lane gate, %0d for the tracker gate, %0d for the mbist gate, %0d macro enables judged, %0d failures",
             bench.test_name, settled_cycles, lane_cycles, tracker_cycles, mbist_cycles, access_cycles, failures);
    $display("gate-check: run %s: a gate or macro enable seen at most %0d cycles after the last cause (limit %0d), the tracker gate %0d (limit %0d)",
             bench.test_name, settle_longest, SETTLE_CYCLES, track_longest, TRACK_CYCLES);
    foreach (rule_failures[rule]) $display("gate-check: run %s: rule %s failed in %0d cycles", bench.test_name, rule, rule_failures[rule]);
    if (failures == 0 && enough) $display("GATE CHECK PASS");
    else if (failures == 0) $display("GATE CHECK FAIL: the run left too few idle cycles to judge");
    else $display("GATE CHECK FAIL");
  end

endmodule
