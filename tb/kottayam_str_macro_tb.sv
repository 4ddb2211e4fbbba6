// Macro and clock gate checks

`timescale 1ns / 1ps

package str_macro_check_pkg;

  // Slots: FIFO banks 0 to 7, context macros 8 to 15, coefficient macros 16 and 17
  localparam int SLOTS = 18;
  localparam int CONTEXT_SLOT = 8;
  localparam int COEFFICIENT_SLOT = 16;

  // Written at the falling clk edge by the macro checks, read at rising edges
  bit read_last[SLOTS];
  bit read_next[SLOTS];
  bit bist_now[SLOTS];
  bit present[SLOTS];
  int marches[SLOTS];
  int accesses[SLOTS];
  int reads[SLOTS];
  int gate_edges[SLOTS];
  int pipe_edges;

  // Kept from the bench's resets: a sample written since rst_n or BIST, and the
  // last time both resets were low together
  bit samples_written;
  bit both_resets_low;
  realtime both_resets_end = -1.0e9;

  // The bench's run bit as the BIST engine took it at the last clk edge
  bit run_engine;

  // Both resets together stop BIST without the idle cycles, within this time.
  localparam realtime ABORT_WINDOW_NS = 20.0;

  function automatic bit abort_by_resets();
    return both_resets_low || $realtime - both_resets_end < ABORT_WINDOW_NS;
  endfunction

  // Report the whole marches of every macro when BIST_EN falls.
  function automatic void report_bist_end();
    int macros;
    int fewest;
    int total;
    macros = 0;
    fewest = -1;
    total = 0;
    for (int s = 0; s < SLOTS; s++)
      if (present[s]) begin
        macros++;
        total += accesses[s];
        if (fewest < 0 || marches[s] < fewest)
          fewest = marches[s];
      end
    $display("macro check: BIST_EN fell, %0d BIST accesses checked on %0d macros, at least %0d whole March C- on each",
             total, macros, fewest);
  endfunction

  // Find the number in brackets after a name in an instance path.
  function automatic int index_after(string path, string name);
    int at;
    int value;
    at = -1;
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name) begin
        at = k + name.len();
        break;
      end
    if (at < 0)
      return -1;
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = 10 * value + (path[at] - "0");
      at++;
    end
    return value;
  endfunction

  function automatic bit contains(string path, string name);
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  // Slot of a macro from its instance path, or -1
  function automatic int macro_slot(string path);
    int index;
    index = index_after(path, "g_bank[");
    if (index >= 0)
      return index;
    index = index_after(path, "g_macro[");
    if (index < 0)
      return -1;
    if (contains(path, "u_context_store"))
      return CONTEXT_SLOT + index;
    if (contains(path, "u_coefficient_store"))
      return COEFFICIENT_SLOT + index;
    return -1;
  endfunction

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  class march_walk;
    int words;
    int element;
    int address;
    bit second;

    function new(int words);
      this.words = words;
      restart();
    endfunction

    function void restart();
      element = 0;
      address = 0;
      second = 0;
    endfunction

    function bit two_ops();
      return element != 0 && element != 5;
    endfunction

    function bit is_write();
      return element == 0 || (two_ops() && second);
    endfunction

    // value written, or value a read must find
    function bit value();
      if (is_write())
        return element == 1 || element == 3;
      return element == 2 || element == 4;
    endfunction

    function bit down();
      return element == 3 || element == 4;
    endfunction

    // Step to the next operation; returns 1 when the last one of the march was done.
    function bit advance();
      if (two_ops() && !second) begin
        second = 1;
        return 0;
      end
      second = 0;
      if (down() ? address > 0 : address < words - 1) begin
        address += down() ? -1 : 1;
        return 0;
      end
      if (element == 5) begin
        restart();
        return 1;
      end
      element++;
      address = down() ? words - 1 : 0;
      return 0;
    endfunction

    function string image();
      return $sformatf("element %0d %s%0d at address %0d", element, is_write() ? "w" : "r", value(), address);
    endfunction
  endclass

endpackage

// March C- on a two-port FIFO bank: pass 0 writes through port A and reads through
// port B, pass 1 the other way round
module str_march_check_2p (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [31:0] A_DOUT,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [8:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [31:0] B_DOUT,
  input logic        B_BIST_EN,
  input logic        B_BIST_MEN,
  input logic        B_BIST_WEN,
  input logic        B_BIST_REN,
  input logic [8:0]  B_BIST_ADDR,
  input logic [31:0] B_BIST_DIN,
  input logic [31:0] B_BIST_BM
);
  import str_macro_check_pkg::*;

  string where;
  int slot;
  march_walk walk;
  bit pass;
  bit bist_last;
  bit enables;
  bit enables_last;
  bit read_pending;
  bit read_port_a;
  bit read_value;
  string read_step;

  initial begin
    where = $sformatf("%m");
    slot = macro_slot(where);
    if (slot < 0 || slot >= CONTEXT_SLOT)
      $error("macro check: no FIFO bank slot for %s", where);
    else
      present[slot] = 1;
    walk = new(512);
    pass = 0;
    bist_last = 0;
    enables_last = 0;
    read_pending = 0;
  end

  // Check the operation that the next rising edge performs, in the middle of the cycle.
  always @(negedge A_CLK) begin : step
    bit a_access;
    bit b_access;
    bit write_port_a;
    bit want_write;
    bit wrong;
    logic [31:0] word;

    // the word of the read at the last edge
    if (read_pending) begin
      word = read_port_a ? A_DOUT : B_DOUT;
      if (word !== {32{read_value}})
        $error("macro check: bank %0d read %h on port %s for %s, expected all %0d", slot, word,
               read_port_a ? "A" : "B", read_step, read_value);
      read_pending = 0;
    end

    read_last[slot] = read_next[slot];
    read_next[slot] = B_MEN && B_REN && !B_BIST_EN;
    reads[slot] += read_next[slot];
    bist_now[slot] = A_BIST_EN;

    // the cycles on both sides of a BIST_EN change have every enable low
    enables = A_MEN || B_MEN || A_BIST_MEN || B_BIST_MEN;
    if (A_BIST_EN != bist_last && (enables || enables_last) && !abort_by_resets())
      $error("macro check: bank %0d has a memory enable high next to the %s of BIST_EN", slot,
             A_BIST_EN ? "rise" : "fall");
    enables_last = enables;
    // BIST_EN rises only while the engine still sees the run bit set
    if (A_BIST_EN && !bist_last && !run_engine)
      $error("macro check: bank %0d BIST_EN rose after the engine saw the run bit cleared", slot);
    if (A_MEN && A_WEN && !A_BIST_EN)
      samples_written = 1;
    if (A_BIST_EN)
      samples_written = 0;

    // a new run starts the march from its first operation
    if (A_BIST_EN && !bist_last) begin
      walk.restart();
      pass = 0;
    end
    if (!A_BIST_EN && bist_last && slot == 0)
      report_bist_end();
    bist_last = A_BIST_EN;

    a_access = A_BIST_MEN === 1'b1;
    b_access = B_BIST_MEN === 1'b1;
    if (!A_BIST_EN) begin
      if (a_access || b_access)
        $error("macro check: bank %0d BIST access with BIST_EN low", slot);
    end else if (a_access || b_access) begin
      accesses[slot]++;
      want_write = walk.is_write();
      write_port_a = !pass;
      wrong = 1;
      if (a_access && b_access)
        $error("macro check: bank %0d BIST access on both ports at %s, pass %0d", slot, walk.image(), pass);
      else if (a_access != (want_write == write_port_a))
        $error("macro check: bank %0d BIST access on port %s at %s, pass %0d", slot, a_access ? "A" : "B",
               walk.image(), pass);
      else if (a_access ? (A_BIST_WEN !== want_write || A_BIST_REN !== !want_write)
                        : (B_BIST_WEN !== want_write || B_BIST_REN !== !want_write))
        $error("macro check: bank %0d BIST write enable %b read enable %b at %s, pass %0d", slot,
               a_access ? A_BIST_WEN : B_BIST_WEN, a_access ? A_BIST_REN : B_BIST_REN, walk.image(), pass);
      else if ((a_access ? A_BIST_ADDR : B_BIST_ADDR) !== 9'(walk.address))
        $error("macro check: bank %0d BIST address %0d at %s, pass %0d", slot,
               a_access ? A_BIST_ADDR : B_BIST_ADDR, walk.image(), pass);
      else if (want_write && (a_access ? A_BIST_DIN !== {32{walk.value()}} || A_BIST_BM !== '1
                                       : B_BIST_DIN !== {32{walk.value()}} || B_BIST_BM !== '1))
        $error("macro check: bank %0d BIST writes %h under mask %h at %s, pass %0d", slot,
               a_access ? A_BIST_DIN : B_BIST_DIN, a_access ? A_BIST_BM : B_BIST_BM, walk.image(), pass);
      else
        wrong = 0;

      // A wrong access still takes the place of the expected one, so that one fault is
      // reported once and the rest of the march is judged in step.
      if (!wrong && !want_write) begin
        read_pending = 1;
        read_port_a = a_access;
        read_value = walk.value();
        read_step = walk.image();
      end
      if (walk.advance()) begin
        if (pass)
          marches[slot]++;
        pass = !pass;
      end
    end
  end
endmodule

// March C- on a single-port context or coefficient macro, once in each pass of the banks
module str_march_check_1p (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [63:0] A_DOUT,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [5:0]  A_BIST_ADDR,
  input logic [63:0] A_BIST_DIN,
  input logic [63:0] A_BIST_BM
);
  import str_macro_check_pkg::*;

  string where;
  int slot;
  march_walk walk;
  bit bist_last;
  bit enables;
  bit enables_last;
  bit read_pending;
  bit read_value;
  string read_step;

  initial begin
    where = $sformatf("%m");
    slot = macro_slot(where);
    if (slot < CONTEXT_SLOT)
      $error("macro check: no context or coefficient slot for %s", where);
    else
      present[slot] = 1;
    walk = new(64);
    bist_last = 0;
    enables_last = 0;
    read_pending = 0;
  end

  always @(negedge A_CLK) begin : step
    bit want_write;
    bit wrong;

    // the word of the read at the last edge
    if (read_pending) begin
      if (A_DOUT !== {64{read_value}})
        $error("macro check: macro %0d read %h for %s, expected all %0d", slot, A_DOUT, read_step, read_value);
      read_pending = 0;
    end

    read_last[slot] = read_next[slot];
    read_next[slot] = A_MEN && A_REN && !A_BIST_EN;
    reads[slot] += read_next[slot];
    bist_now[slot] = A_BIST_EN;

    // the cycles on both sides of a BIST_EN change have every enable low
    enables = A_MEN || A_BIST_MEN;
    if (A_BIST_EN != bist_last && (enables || enables_last) && !abort_by_resets())
      $error("macro check: macro %0d has a memory enable high next to the %s of BIST_EN", slot,
             A_BIST_EN ? "rise" : "fall");
    enables_last = enables;
    if (A_BIST_EN && !bist_last && !run_engine)
      $error("macro check: macro %0d BIST_EN rose after the engine saw the run bit cleared", slot);

    if (A_BIST_EN && !bist_last)
      walk.restart();
    bist_last = A_BIST_EN;

    if (!A_BIST_EN) begin
      if (A_BIST_MEN === 1'b1)
        $error("macro check: macro %0d BIST access with BIST_EN low", slot);
    end else if (A_BIST_MEN === 1'b1) begin
      accesses[slot]++;
      want_write = walk.is_write();
      wrong = 1;
      if (A_BIST_WEN !== want_write || A_BIST_REN !== !want_write)
        $error("macro check: macro %0d BIST write enable %b read enable %b at %s", slot, A_BIST_WEN,
               A_BIST_REN, walk.image());
      else if (A_BIST_ADDR !== 6'(walk.address))
        $error("macro check: macro %0d BIST address %0d at %s", slot, A_BIST_ADDR, walk.image());
      else if (want_write && (A_BIST_DIN !== {64{walk.value()}} || A_BIST_BM !== '1))
        $error("macro check: macro %0d BIST writes %h under mask %h at %s", slot, A_BIST_DIN, A_BIST_BM,
               walk.image());
      else
        wrong = 0;

      if (!wrong && !want_write) begin
        read_pending = 1;
        read_value = walk.value();
        read_step = walk.image();
      end
      if (walk.advance())
        marches[slot]++;
    end
  end
endmodule

// Clock gates: the test enable follows scan_en, the gated clocks of the bank capture rows
// and of the context word rise only after a read of their macros or during BIST, and the
// processing branch stays off until a sample reaches a FIFO bank after rst_n or BIST
module str_gate_check (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);
  import str_macro_check_pkg::*;

  string where;
  int slot;
  bit context_word;
  bit processing;

  initial begin
    where = $sformatf("%m");
    slot = -1;
    context_word = 0;
    processing = 0;
    if (contains(where, "u_capture_gate"))
      slot = index_after(where, "g_bank[");
    else if (contains(where, "u_word_gate"))
      context_word = 1;
    else if (contains(where, "u_pipe_gate"))
      processing = 1;
  end

  // every bench run holds scan_en low
  always @(negedge CLK)
    if (SCE !== 1'b0)
      $error("macro check: clock gate %s has its test enable at %b with scan_en low", where, SCE);

  always @(posedge GCLK) begin : edge_check
    bit allowed;
    if (slot >= 0) begin
      gate_edges[slot]++;
      allowed = read_last[slot] || bist_now[slot];
      if (!allowed)
        $error("macro check: capture clock of bank %0d rose without a read at the edge before or BIST", slot);
    end else if (context_word) begin
      allowed = 0;
      for (int s = CONTEXT_SLOT; s < COEFFICIENT_SLOT; s++) begin
        if (present[s]) begin
          allowed = allowed || read_last[s] || bist_now[s];
          gate_edges[s]++;
        end
      end
      if (!allowed)
        $error("macro check: context word clock rose without a read at the edge before or BIST");
    end else if (processing) begin
      pipe_edges++;
      if (!samples_written && !bist_now[COEFFICIENT_SLOT])
        $error("macro check: processing branch clock rose before any sample reached a FIFO bank after rst_n or BIST");
    end
  end
endmodule

`ifdef STR_T8
`define STR_MACRO_CORE bench.dut.u_str
`elsif STR_125
`define STR_MACRO_CORE bench.dut.u_str
`else
`define STR_MACRO_CORE bench.dut
`endif
`define STR_MACRO_BRANCH `STR_MACRO_CORE.u_burst_processor

// The main bench with the checks bound to every macro and clock gate
module kottayam_str_macro_tb;
  import str_macro_check_pkg::*;
  import str_stimulus_pkg::*;

  localparam int CONTEXT_MACROS = str_model_pkg::BIST_MACROS - 10;
  localparam int TAPS = str_model_pkg::TAPS;

  kottayam_str_tb bench ();

  // Follow the bench's resets. rst_n reaches the functional logic two clk
  // edges after it falls, as the bench's copy of the synchronizer shows.
  always @(negedge bench.clk)
    if (!bench.reset_stage2)
      samples_written = 0;

  // Follow the run bit through the engine's two-stage synchronizer. At an
  // edge the engine takes the value that the bit had two edges before.
  bit run_stage1;
  bit run_stage2;

  always @(posedge bench.clk) begin
    run_engine = run_stage2;
    run_stage2 = run_stage1;
    run_stage1 = bench.run_bit;
  end

  always @(bench.rst_n or bench.trst_n) begin
    if (!bench.rst_n && !bench.trst_n)
      both_resets_low = 1;
    else if (both_resets_low) begin
      both_resets_low = 0;
      both_resets_end = $realtime;
    end
  end

  // The reset test reaches into the design's hierarchy, so only make reset-rows
  // builds it. Sign-off's runs of this top, on flattened mutants too, leave it out.
`ifdef STR_RESET_ROWS
  // Macro contents across a core reset that reaches the coefficient store
  // and the scheduler half a period after the rest of the core. The force
  // moves their reset alone, so an edge inside that half period finds the
  // decoder's row and the pipeline's write-back data already cleared.
  logic late_reset_n;

  initial
    macro_attached = 1;

  always @(`STR_MACRO_CORE.core_reset_n)
    late_reset_n <= #(bench.period_ns * 0.5) `STR_MACRO_CORE.core_reset_n;

  // Force again at every change, because the simulator does not follow the
  // right-hand side of a force to a module's port.
  always @(late_reset_n or macro_resets_late)
    if (macro_resets_late) begin
      force `STR_MACRO_BRANCH.u_coefficient_store.rst_n = late_reset_n;
      force `STR_MACRO_BRANCH.u_scheduler.rst_n = late_reset_n;
    end

  // Let rst_n fall 30% of a period before the edge at which the scheduler's
  // context port writes a burst's state back.
  always @(negedge bench.clk)
    if (macro_reset_at_write_back && `STR_MACRO_BRANCH.u_scheduler.context_write === 1'b1
        && `STR_MACRO_BRANCH.u_scheduler.context_settings === 1'b0) begin
      #(bench.period_ns * 0.2);
      bench.rst_n = 0;
      macro_reset_at_write_back = 0;
    end

  // coefficient rows as {macro 1, macro 0}, and the context words
  logic [127:0] row_reference[64];
  logic [63:0]  row_word[2][64];
  logic [63:0]  context_word[CONTEXT_MACROS][64];
  logic [63:0]  context_shadow[CONTEXT_MACROS][64];
  bit           context_followed = 0;

  // Copy the contents in the middle of each cycle, after the edge's writes.
  for (genvar m = 0; m < 2; m++) begin : g_row_macro
    always @(negedge bench.clk)
      if (macro_resets_late)
        for (int a = 0; a < 64; a++)
          row_word[m][a] = `STR_MACRO_BRANCH.u_coefficient_store.g_macro[m].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
  end

  // Follow every context write that the running logic makes. A write at an
  // edge at which the core is in reset is left out, so it shows as a changed word.
  for (genvar m = 0; m < CONTEXT_MACROS; m++) begin : g_context_macro
    always @(negedge bench.clk)
      if (macro_resets_late)
        for (int a = 0; a < 64; a++)
          context_word[m][a] = `STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];

    always @(posedge bench.clk) begin : follow
      logic [5:0] address;
      logic [63:0] mask;
      if (context_followed && `STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.A_MEN === 1'b1
          && `STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.A_WEN === 1'b1) begin
        address = `STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.A_ADDR;
        mask = `STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.A_BM;
        if (`STR_MACRO_CORE.core_reset_n === 1'b1)
          context_shadow[m][address] = (context_shadow[m][address] & ~mask)
                                       | (`STR_MACRO_BRANCH.u_context_store.g_macro[m].u_sram.u_macro.A_DIN & mask);
        else
          $display("macro check: context macro %0d written at address %0d in reset at cycle %0d", m, address,
                   bench.cycle);
      end
    end
  end

  // Row image with the taps of the bench's row in the low bits and the rest as in the reference
  function automatic logic [127:0] row_image(logic [127:0] reference, int taps[8]);
    row_image = reference;
    for (int t = 0; t < TAPS; t++)
      row_image[16*t +: 16] = 16'(taps[t]);
  endfunction

  // Serve the bench's requests in the middle of a cycle, after the edge's writes.
  initial begin : serve
    int rom[8];
    int wrong;
    logic [127:0] content;
    logic [127:0] fresh;
    forever begin
      wait (macro_request != MACRO_IDLE);
      @(negedge bench.clk);
      #(bench.period_ns * 0.1);
      wrong = 0;
      if (macro_request == MACRO_REFERENCE) begin
        for (int r = 0; r < 64; r++) begin
          row_reference[r] = {row_word[1][r], row_word[0][r]};
          for (int t = 0; t < TAPS; t++)
            rom[t] = bench.stim.rom_tap(r, t);
          if (r != macro_row && row_image(row_reference[r], rom) !== row_reference[r])
            wrong++;
        end
        if (wrong > 0)
          bench.fail($sformatf("macro check: %0d coefficient rows hold other than the table's taps at the reference", wrong));
        context_shadow = context_word;
        context_followed = 1;
        $display("macro check: reference of 64 coefficient rows and %0d context macros taken at cycle %0d",
                 CONTEXT_MACROS, bench.cycle);
      end else begin
        for (int r = 0; r < 64; r++) begin
          content = {row_word[1][r], row_word[0][r]};
          fresh = row_image(row_reference[r], macro_taps);
          if (content === row_reference[r])
            continue;
          if (r == macro_row && content === fresh) begin
            $display("macro check: row %0d holds its new content", r);
            continue;
          end
          wrong++;
          bench.fail($sformatf("macro check: coefficient row %0d holds %h, expected %h%s", r, content,
                               row_reference[r], r == macro_row ? $sformatf(" or %h", fresh) : ""));
        end
        if (macro_row >= 0 && {row_word[1][macro_row], row_word[0][macro_row]} === row_reference[macro_row])
          $display("macro check: row %0d holds its old content", macro_row);
        for (int m = 0; m < CONTEXT_MACROS; m++)
          for (int a = 0; a < 64; a++)
            if (context_word[m][a] !== context_shadow[m][a]) begin
              wrong++;
              bench.fail($sformatf("macro check: context macro %0d word %0d holds %h, the running logic wrote %h",
                                   m, a, context_word[m][a], context_shadow[m][a]));
            end
        if (wrong == 0)
          $display("macro check: every coefficient row and context word as expected at cycle %0d", bench.cycle);
      end
      macro_request = MACRO_IDLE;
    end
  end
`endif

  bind RM_IHPSG13_2P_512x32_c2_bm_bist str_march_check_2p u_march_check (.*);
  bind RM_IHPSG13_1P_64x64_c2_bm_bist str_march_check_1p u_march_check (.*);
  bind sg13g2_slgcp_1 str_gate_check u_gate_check (.*);

  // Every macro has its check, and a run with BIST accesses took at least one march
  // to its end on every macro. Nothing is printed after BENCH PASS unless it fails.
  final begin
    int banks;
    int single_port;
    int total;
    banks = 0;
    single_port = 0;
    total = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (present[s]) begin
        total += accesses[s];
        if (s < CONTEXT_SLOT)
          banks++;
        else
          single_port++;
      end
    end
    if (banks != 8 || single_port != str_model_pkg::BIST_MACROS - 8)
      $error("macro check: %0d banks and %0d single-port macros found, expected 8 and %0d", banks, single_port,
             str_model_pkg::BIST_MACROS - 8);
    if (total > 0)
      for (int s = 0; s < SLOTS; s++)
        if (present[s] && marches[s] == 0)
          $error("macro check: macro slot %0d never completed March C-", s);

    // a gated clock that never rose after reads was not checked
    if (reads[0] > 0 && pipe_edges == 0)
      $error("macro check: FIFO bank 0 was read %0d times, but no edge of the processing branch was seen", reads[0]);
    for (int s = 0; s < COEFFICIENT_SLOT; s++)
      if (present[s] && reads[s] > 0 && gate_edges[s] == 0)
        $error("macro check: macro slot %0d was read %0d times, but no edge of its gated clock was seen", s, reads[s]);
  end
endmodule
