// Self-checking top-level testbench of cdr_top
`timescale 1ns/1ps

module cdr_top_tb;
  import cdr_top_tb_pkg::*;

  // Pins
  logic         dsp_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic [895:0] adc_sample = '0;
  logic         adc_valid = 1'b0;
  logic [127:0] dec_symbol;
  logic         dec_valid;
  logic [7:0]   pi_code;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic [135:0] scan_out;

  cdr_top dut (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .adc_sample  (adc_sample),
    .adc_valid   (adc_valid),
    .dec_symbol  (dec_symbol),
    .dec_valid   (dec_valid),
    .pi_code     (pi_code),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (136'd0),
    .scan_out    (scan_out)
  );

  // Timing, in ps
  localparam longint DSP_START_PS = 1000;
  localparam longint APB_PERIOD_PS = 10000;
  localparam longint DRIVE_PS = 100;
  localparam longint SAMPLE_PS = 100;
  localparam longint APB_DRIVE_PS = 1000;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  real period_ns = 1.2047;
  longint dsp_period_ps = 1205;
  longint dsp_high_ps = 602;
  longint apb_start_ps = 3001;
  bit clocks_ready = 1'b0;

  // $realtime goes through a real variable, because Verilator 5 truncates it to
  // whole time units inside a larger expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(delay / 1000.0);
  endtask

  task automatic wait_until_ps(longint time_ps);
    wait_ps(time_ps - now_ps());
  endtask

  function automatic longint modulo(longint value, longint base);
    longint remainder = value % base;
    return (remainder < 0) ? remainder + base : remainder;
  endfunction

  // Edge k is the one after which edge_count reads k
  function automatic longint dsp_edge_time(longint edge_index);
    return DSP_START_PS + (edge_index - 1) * dsp_period_ps;
  endfunction

  function automatic longint first_edge_after(longint time_ps);
    return (time_ps - DSP_START_PS) / dsp_period_ps + 2;
  endfunction

  function automatic longint next_apb_edge(longint time_ps);
    if (time_ps < apb_start_ps) return apb_start_ps;
    return apb_start_ps + ((time_ps - apb_start_ps) / APB_PERIOD_PS + 1) * APB_PERIOD_PS;
  endfunction

  function automatic bit near_clock_edge(longint time_ps, longint margin);
    longint dsp_phase = modulo(time_ps - DSP_START_PS, dsp_period_ps);
    longint apb_phase = modulo(time_ps - apb_start_ps, APB_PERIOD_PS / 2);
    if (dsp_phase <= margin || dsp_phase >= dsp_period_ps - margin) return 1;
    if (dsp_phase >= dsp_high_ps - margin && dsp_phase <= dsp_high_ps + margin) return 1;
    if (apb_phase <= margin || apb_phase >= APB_PERIOD_PS / 2 - margin) return 1;
    return 0;
  endfunction

  function automatic longint clear_of_edges(longint time_ps);
    while (near_clock_edge(time_ps, 3)) time_ps++;
    return time_ps;
  endfunction

  // The first apb_pclk edge is placed so that no edge of either clock meets an edge of
  // the other within the first 200 us. The monitors below cover the rest of the run.
  function automatic longint choose_apb_start();
    for (longint start = 3001; start < 3001 + dsp_period_ps; start++) begin
      bit clean;
      clean = 1;
      for (longint k = 0; k < 40000 && clean; k++) begin
        longint phase;
        phase = modulo(start + k * (APB_PERIOD_PS / 2) - DSP_START_PS, dsp_period_ps);
        if (phase == 0 || phase == dsp_high_ps) clean = 0;
      end
      if (clean) return start;
    end
    return -1;
  endfunction

  // Clocks
  initial begin : dsp_clock
    wait (clocks_ready);
    wait_until_ps(DSP_START_PS);
    forever begin
      dsp_clk = 1'b1;
      wait_ps(dsp_high_ps);
      dsp_clk = 1'b0;
      wait_ps(dsp_period_ps - dsp_high_ps);
    end
  end

  initial begin : apb_clock
    wait (clocks_ready);
    wait_until_ps(apb_start_ps);
    forever begin
      apb_pclk = 1'b1;
      wait_ps(APB_PERIOD_PS / 2);
      apb_pclk = 1'b0;
      wait_ps(APB_PERIOD_PS / 2);
    end
  end

  // Errors
  localparam int REPORTED_ERRORS = 12;
  int unsigned errors = 0;
  bit test_completed = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    else if (errors == REPORTED_ERRORS + 1)
      $display("[%0.3f ns] ERROR (further errors are counted, not printed)", $realtime);
  endfunction

  task automatic finish_bench();
    if (!test_completed) fail("the test did not run to its end");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("cdr_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // Edge monitors
  longint dsp_clock_change_ps = -1;
  longint apb_clock_change_ps = -1;

  always @(posedge dsp_clk or negedge dsp_clk) begin
    dsp_clock_change_ps = now_ps();
    if (dsp_clock_change_ps == apb_clock_change_ps) fail("dsp_clk and apb_pclk edges coincide");
  end

  always @(posedge apb_pclk or negedge apb_pclk) begin
    apb_clock_change_ps = now_ps();
    if (apb_clock_change_ps == dsp_clock_change_ps) fail("dsp_clk and apb_pclk edges coincide");
  end

  always @(posedge dsp_rst_n or negedge dsp_rst_n or posedge apb_presetn or negedge apb_presetn) begin
    if (clocks_ready && near_clock_edge(now_ps(), 0)) fail("a reset pin changes on a clock edge");
  end

  // Watchdog
  longint watchdog_ps = 1_000_000;

  initial begin : watchdog
    wait (clocks_ready);
    forever begin
      wait_ps(100_000);
      if (now_ps() > watchdog_ps) begin
        fail($sformatf("watchdog: the test is still running at %0d ns", now_ps() / 1000));
        finish_bench();
      end
    end
  end

  task automatic allow_time(longint duration_ps);
    if (now_ps() + duration_ps > watchdog_ps) watchdog_ps = now_ps() + duration_ps;
  endtask

  // Case storage
  localparam int MAX_LINES = 65536;
  localparam int MAX_OPS = 4096;

  logic [899:0] stream_lines [MAX_LINES];
  logic [139:0] expect_lines [MAX_LINES];
  logic [159:0] op_lines [MAX_OPS];
  logic [31:0]  info_lines [1];
  string        case_name = "";
  int           case_length = 0;
  op_t          setup_ops[$];
  op_t          stream_ops[$];
  op_t          final_ops[$];
  bit           stream_ops_running = 1'b0;

  bit           observed_valid [MAX_LINES];
  logic [7:0]   observed_pi [MAX_LINES];
  logic [7:0]   pi_before_stream = '0;

  // Stream engine
  longint edge_count = 0;

  always @(posedge dsp_clk) edge_count <= edge_count + 1;

  bit     checks_on = 1'b0;
  bit     stream_on = 1'b0;
  longint noise_last = -1;
  bit     symbol_zero = 1'b0;
  bit     pi_zero = 1'b0;
  longint stream_base = 0;
  longint stream_last = -1;
  longint idle_from = NEVER;
  longint pause_from = NEVER;
  longint pause_to = NEVER;
  longint reset_from = NEVER;
  longint reset_to = NEVER;
  int     lines_checked = 0;

  task automatic drive_word(longint edge_index);
    longint line;
    line = edge_index - stream_base;
    if (stream_on && line >= 0 && line <= stream_last) begin
      adc_sample = stream_lines[line][895:0];
      adc_valid = stream_lines[line][896];
    end else if (edge_index <= noise_last) begin
      for (int i = 0; i < 28; i++) adc_sample[32*i +: 32] = $urandom;
      adc_valid = 1'b1;
    end else begin
      adc_sample = '0;
      adc_valid = 1'b0;
    end
  endtask

  function automatic string symbol_difference(logic [127:0] expected, logic [127:0] observed);
    for (int k = 0; k < 64; k++) begin
      if (expected[2*k +: 2] !== observed[2*k +: 2])
        return $sformatf("symbol %0d expected %0d got %0d", k, expected[2*k +: 2], observed[2*k +: 2]);
    end
    return "";
  endfunction

  task automatic compare_line(int line);
    logic [139:0] expected;
    string where;
    expected = expect_lines[line];
    where = $sformatf("case %s line %0d (edge %0d)", case_name, line, edge_count);
    observed_valid[line] = (dec_valid === 1'b1);
    observed_pi[line] = pi_code;
    lines_checked++;
    if (dec_valid !== expected[136])
      fail($sformatf("%s: dec_valid expected %0b got %0b", where, expected[136], dec_valid));
    if (dec_symbol !== expected[135:8])
      fail($sformatf("%s: dec_symbol expected %032h got %032h, %s", where, expected[135:8], dec_symbol,
                     symbol_difference(expected[135:8], dec_symbol)));
    if (pi_code !== expected[7:0])
      fail($sformatf("%s: pi_code expected %02h got %02h", where, expected[7:0], pi_code));
  endtask

  task automatic check_outputs(longint edge_index);
    longint line;
    line = edge_index - stream_base;
    if (!checks_on) return;
    if (stream_on && line == -1) pi_before_stream = pi_code;
    if (stream_on && line >= 0 && line <= stream_last) begin
      compare_line(int'(line));
    end else if (edge_index >= reset_from && edge_index <= reset_to) begin
      if (dec_valid !== 1'b0 || dec_symbol !== '0 || pi_code !== '0)
        fail($sformatf("edge %0d in DSP reset: dec_valid %0b, dec_symbol %032h, pi_code %02h, expected all 0",
                       edge_index, dec_valid, dec_symbol, pi_code));
    end else if (edge_index >= idle_from && !(edge_index >= pause_from && edge_index <= pause_to)) begin
      if (dec_valid !== 1'b0)
        fail($sformatf("edge %0d: dec_valid is %0b with no valid word in the pipeline", edge_index, dec_valid));
      if (symbol_zero && dec_symbol !== '0)
        fail($sformatf("edge %0d: dec_symbol %032h, expected 0 after reset", edge_index, dec_symbol));
      if (pi_zero && pi_code !== '0)
        fail($sformatf("edge %0d: pi_code %02h, expected 0 after reset", edge_index, pi_code));
    end
  endtask

  // Unclassified sweep: pi_code must stand still, and the transitions of each tile are
  // tallied from dec_symbol
  bit          sweep_on = 1'b0;
  bit          sweep_counting = 1'b0;
  logic [7:0]  sweep_pi = '0;
  logic [1:0]  sweep_carry = '0;
  int unsigned sweep_seen [TILES][12];

  function automatic int transition_index(logic [1:0] previous, logic [1:0] current);
    return 3 * int'(previous) + ((current < previous) ? int'(current) : int'(current) - 1);
  endfunction

  function automatic void sweep_sample();
    if (!sweep_on) return;
    if (pi_code !== sweep_pi)
      fail($sformatf("edge %0d: pi_code %02h while no edge may vote, expected %02h", edge_count, pi_code,
                     sweep_pi));
    if (dec_valid !== 1'b1) return;
    for (int k = 0; k < 64; k++) begin
      logic [1:0] previous;
      logic [1:0] current;
      previous = (k == 0) ? sweep_carry : dec_symbol[2*k-2 +: 2];
      current = dec_symbol[2*k +: 2];
      if (sweep_counting && previous != current) sweep_seen[k / 4][transition_index(previous, current)]++;
    end
    sweep_carry = dec_symbol[127:126];
  endfunction

  // Inputs change just after each edge, outputs are read just before the next
  initial begin : stream_engine
    wait (clocks_ready);
    forever begin
      @(posedge dsp_clk);
      wait_ps(DRIVE_PS);
      drive_word(edge_count);
      wait_ps(dsp_period_ps - DRIVE_PS - SAMPLE_PS);
      check_outputs(edge_count);
      sweep_sample();
    end
  end

  // APB master
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;
  longint apb_done_ps = -1;

  // An access asked for right after the previous one ends follows it back to back
  function automatic bit back_to_back();
    return now_ps() == apb_done_ps + APB_DRIVE_PS;
  endfunction

  function automatic longint next_setup_edge();
    return back_to_back() ? apb_done_ps : next_apb_edge(now_ps());
  endfunction

  // The master is reset with the slave, so an access in flight is dropped at once.
  // The test-mode probe holds the bus through the reset instead.
  bit apb_hold_bus = 1'b0;

  always @(negedge apb_presetn) begin
    if (!apb_hold_bus) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_abort = 1'b1;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output apb_result_t result);
    result = '0;
    if (apb_busy) fail("bench: two APB accesses overlap");
    apb_busy = 1'b1;
    apb_abort = 1'b0;

    if (back_to_back()) begin
      result.setup_ps = apb_done_ps;
    end else begin
      @(posedge apb_pclk);
      result.setup_ps = now_ps();
      wait_ps(APB_DRIVE_PS);
    end
    if (!apb_abort) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
    end

    @(posedge apb_pclk);
    result.sample_ps = now_ps();
    wait_ps(APB_DRIVE_PS);
    if (!apb_abort) apb_penable = 1'b1;

    while (!apb_abort && apb_pready !== 1'b1) begin
      if (result.wait_cycles == APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s of 0x%04h: no PREADY after %0d cycles", write ? "write" : "read", address,
                       APB_TIMEOUT_CYCLES));
        finish_bench();
      end
      @(posedge apb_pclk);
      wait_ps(APB_DRIVE_PS);
      result.wait_cycles++;
    end

    if (!apb_abort) begin
      result.data = apb_prdata;
      result.slverr = (apb_pslverr !== 1'b0);
      result.responded = 1'b1;
      @(posedge apb_pclk);
      result.done_ps = now_ps();
      result.done_edge = edge_count;
      wait_ps(APB_DRIVE_PS);
    end
    result.aborted = apb_abort;
    apb_done_ps = result.aborted ? -1 : result.done_ps;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output apb_result_t result);
    apb_access(1'b1, address, data, result);
  endtask

  // PWDATA carries noise on reads
  task automatic apb_read(input logic [15:0] address, output apb_result_t result);
    apb_access(1'b0, address, $urandom, result);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data, string what);
    apb_result_t result;
    apb_write(address, data, result);
    if (result.slverr)
      fail($sformatf("write of %08h to %s (0x%04h) ended with PSLVERR", data, what, address));
    else if (result.data !== '0)
      fail($sformatf("write to %s (0x%04h): PRDATA %08h, expected 0", what, address, result.data));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    apb_result_t result;
    apb_read(address, result);
    if (result.slverr)
      fail($sformatf("read of %s (0x%04h) ended with PSLVERR", what, address));
    else if (result.data !== expected)
      fail($sformatf("read of %s (0x%04h): expected %08h got %08h", what, address, expected, result.data));
  endtask

  task automatic access_expect_error(bit write, logic [15:0] address, string what);
    apb_result_t result;
    apb_access(write, address, 32'hFFFF_FFFF ^ {16'h0, address}, result);
    if (!result.slverr)
      fail($sformatf("%s of %s (0x%04h) ended without PSLVERR", write ? "write" : "read", what, address));
    if (result.data !== '0)
      fail($sformatf("%s of %s (0x%04h) with PSLVERR: PRDATA %08h, expected 0", write ? "write" : "read",
                     what, address, result.data));
  endtask

  // Resets
  task automatic dsp_reset_pulse(input longint fall_ps, input longint rise_ps,
                                 output longint first_low_edge, output longint first_high_edge);
    longint fall;
    longint rise;
    fall = clear_of_edges(fall_ps);
    if (fall < now_ps()) fail("bench: DSP reset scheduled in the past");
    wait_until_ps(fall);
    dsp_rst_n = 1'b0;
    first_low_edge = edge_count + 1;
    rise = clear_of_edges(rise_ps > now_ps() ? rise_ps : now_ps() + 1);
    wait_until_ps(rise);
    dsp_rst_n = 1'b1;
    first_high_edge = edge_count + 1;
  endtask

  task automatic apb_reset_pulse(input longint fall_ps, input longint rise_ps);
    wait_until_ps(clear_of_edges(fall_ps));
    apb_presetn = 1'b0;
    wait_until_ps(clear_of_edges(rise_ps));
    apb_presetn = 1'b1;
  endtask

  task automatic reset_both();
    longint first_high;
    checks_on = 1'b0;
    dsp_rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_until_ps(clear_of_edges(now_ps() + 40_000));
    dsp_rst_n = 1'b1;
    first_high = edge_count + 1;
    wait_until_ps(clear_of_edges(now_ps() + 1500));
    apb_presetn = 1'b1;
    wait (edge_count >= first_high + 5);
    repeat (8) @(posedge apb_pclk);
    stream_on = 1'b0;
    noise_last = -1;
    reset_from = NEVER;
    reset_to = NEVER;
    idle_from = first_high + 5;
    symbol_zero = 1'b1;
    pi_zero = 1'b1;
    checks_on = 1'b1;
  endtask

  // Case files
  function automatic bit hex_text(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")))
        return 0;
    end
    return 1;
  endfunction

  task automatic count_case_lines(input string path, input int digits, output int lines);
    int file;
    string text;
    int line_number;
    lines = 0;
    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      line_number++;
      while (text.len() > 0 && (text.getc(text.len() - 1) == "\n" || text.getc(text.len() - 1) == "\r"))
        text = text.substr(0, text.len() - 2);
      if (text.len() != digits || !hex_text(text)) begin
        fail($sformatf("%s line %0d: expected %0d hex digits, read %0d characters", path, line_number, digits,
                       text.len()));
        break;
      end
      lines++;
    end
    $fclose(file);
  endtask

  // A write or masked read in the stream must sit among bubbles
  function automatic bit bubbles_around(longint cycle);
    for (longint line = cycle - 16; line <= cycle + 200; line++) begin
      if (line >= 0 && line < case_length && stream_lines[line][896]) return 0;
    end
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int info_count;
    int stream_count;
    int expect_count;
    int op_count;
    int errors_before;
    bit terminated;
    folder = {"tests/cases/", name, "/"};
    errors_before = errors;
    case_name = name;
    case_length = 0;
    setup_ops.delete();
    stream_ops.delete();
    final_ops.delete();

    count_case_lines({folder, "info.hex"}, INFO_DIGITS, info_count);
    count_case_lines({folder, "stream.hex"}, STREAM_DIGITS, stream_count);
    count_case_lines({folder, "expect.hex"}, EXPECT_DIGITS, expect_count);
    count_case_lines({folder, "ops.hex"}, OPS_DIGITS, op_count);
    if (errors == errors_before) begin
      info_lines[0] = '1;
      $readmemh({folder, "info.hex"}, info_lines);
      case_length = int'(info_lines[0]);
      if (info_count != 1 || $isunknown(info_lines[0]) || info_lines[0] == 0 || info_lines[0] > MAX_LINES)
        fail($sformatf("case %s: info.hex gives no usable length (%0d lines, %08h)", name, info_count,
                       info_lines[0]));
      else if (stream_count != case_length || expect_count != case_length)
        fail($sformatf("case %s: length %0d but %0d stream and %0d expect lines", name, case_length,
                       stream_count, expect_count));
      else if (op_count > MAX_OPS)
        fail($sformatf("case %s: %0d access lines, at most %0d are supported", name, op_count, MAX_OPS));
    end
    if (errors != errors_before) begin
      fail($sformatf("case %s cannot be read", name));
      finish_bench();
    end

    // Lines that $readmemh leaves alone keep a marker in their reserved bits
    for (int i = 0; i < case_length; i++) begin
      stream_lines[i] = {3'b111, 897'd0};
      expect_lines[i] = {3'b111, 137'd0};
    end
    for (int i = 0; i < op_count; i++) op_lines[i] = '1;
    $readmemh({folder, "stream.hex"}, stream_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    if (op_count > 0) $readmemh({folder, "ops.hex"}, op_lines);
    for (int i = 0; i < case_length; i++) begin
      if ($isunknown(stream_lines[i]) || stream_lines[i][899:897] != 0)
        fail($sformatf("case %s: stream line %0d not loaded or has reserved bits set", name, i));
      if ($isunknown(expect_lines[i]) || expect_lines[i][139:137] != 0)
        fail($sformatf("case %s: expect line %0d not loaded or has reserved bits set", name, i));
    end

    terminated = 1'b0;
    for (int i = 0; i < op_count && !terminated; i++) begin
      op_t op;
      op = op_t'(op_lines[i]);
      if ($isunknown(op_lines[i])) begin
        fail($sformatf("case %s: access line %0d not loaded", name, i));
      end else if (op.kind == KIND_END) begin
        terminated = 1'b1;
      end else if (op.kind > KIND_READ_RANGE) begin
        fail($sformatf("case %s: access line %0d has kind %0d", name, i, op.kind));
      end else if (op.cycle == SETUP_CYCLE) begin
        setup_ops.push_back(op);
      end else if (op.cycle == FINAL_CYCLE) begin
        final_ops.push_back(op);
      end else begin
        if (op.kind != KIND_READ_RANGE && !bubbles_around(op.cycle))
          fail($sformatf("case %s: access line %0d at cycle %0d is not surrounded by bubbles", name, i,
                         op.cycle));
        stream_ops.push_back(op);
      end
    end
    if (!terminated) fail($sformatf("case %s: ops.hex has no end line", name));
    if (errors != errors_before) finish_bench();

    $display("case %s: %0d lines; %0d setup, %0d in-stream and %0d final accesses", name, case_length,
             setup_ops.size(), stream_ops.size(), final_ops.size());
    allow_time((case_length + 2000) * dsp_period_ps +
               (setup_ops.size() + stream_ops.size() + final_ops.size() + 20) * 20 * APB_PERIOD_PS);
  endtask

  task automatic perform_op(input op_t op, input string where, output apb_result_t result);
    logic [15:0] address;
    string label;
    address = op.address[15:0];
    label = $sformatf("case %s %s, kind %0d at 0x%04h", case_name, where, op.kind, address);
    if (op.kind == KIND_WRITE) begin
      apb_write(address, op.data, result);
      if (result.slverr) fail({label, ": write ended with PSLVERR"});
      else if (result.data !== '0) fail($sformatf("%s: write returned PRDATA %08h", label, result.data));
    end else begin
      apb_read(address, result);
      if (result.slverr)
        fail({label, ": read ended with PSLVERR"});
      else if (op.kind == KIND_READ_MASKED && (result.data & op.aux) !== (op.data & op.aux))
        fail($sformatf("%s: read %08h, expected %08h under mask %08h", label, result.data, op.data, op.aux));
      else if (op.kind == KIND_READ_RANGE && (result.data < op.data || result.data > op.aux))
        fail($sformatf("%s: read %0d, expected %0d to %0d", label, result.data, op.data, op.aux));
    end
  endtask

  task automatic run_setup_ops();
    apb_result_t result;
    pi_zero = 1'b0;
    foreach (setup_ops[i]) perform_op(setup_ops[i], $sformatf("setup access %0d", i), result);
  endtask

  task automatic run_stream_ops();
    apb_result_t result;
    foreach (stream_ops[i]) begin
      op_t op;
      op = stream_ops[i];
      wait (edge_count >= stream_base + longint'(op.cycle));
      perform_op(op, $sformatf("access at cycle %0d", op.cycle), result);
      if (result.done_edge - stream_base >= longint'(op.cycle) + STREAM_ACCESS_EDGES)
        fail($sformatf("case %s: access at cycle %0d completed at stream edge %0d, after cycle + %0d",
                       case_name, op.cycle, result.done_edge - stream_base, STREAM_ACCESS_EDGES));
    end
    stream_ops_running = 1'b0;
  endtask

  task automatic start_stream(longint base);
    stream_base = base;
    stream_last = case_length - 1;
    pause_from = base;
    pause_to = base + case_length + 7;
    lines_checked = 0;
    symbol_zero = 1'b0;
    pi_zero = 1'b0;
    stream_on = 1'b1;
  endtask

  task automatic start_stream_ops();
    if (stream_ops.size() == 0) return;
    stream_ops_running = 1'b1;
    fork
      run_stream_ops();
    join_none
  endtask

  task automatic finish_stream();
    apb_result_t result;
    wait (edge_count >= stream_base + case_length + 16);
    wait (!stream_ops_running);
    foreach (final_ops[i]) perform_op(final_ops[i], $sformatf("final access %0d", i), result);
    $display("case %s: %0d lines compared, %0d accesses", case_name, lines_checked,
             setup_ops.size() + stream_ops.size() + final_ops.size());
  endtask

  task automatic run_case(string name);
    load_case(name);
    run_setup_ops();
    start_stream(edge_count + 17);
    start_stream_ops();
    finish_stream();
  endtask

  // Register shadow
  int          classes = 8;
  logic [31:0] top_shadow [TOP_REGISTERS];
  logic [31:0] tile_shadow [TILES][256];

  function automatic logic [31:0] pattern(int pass, logic [15:0] address);
    logic [31:0] value;
    value = 32'h9E37_79B9 * ({16'h0, address} + 32'd1);
    return value ^ {32{pass[0]}};
  endfunction

  task automatic read_classes();
    apb_result_t result;
    apb_read(top_address(CONFIG), result);
    if (result.slverr || result.data[7:0] != 8'(TILES) || result.data[31:24] != 0 ||
        result.data[23:16] != METAL_REVISION || result.data[15:8] < 4 || result.data[15:8] > MAX_CLASSES) begin
      fail($sformatf("config reads %08h (PSLVERR %0b), expected 16 tiles, 4 to 12 classes and metal revision %02h",
                     result.data, result.slverr, METAL_REVISION));
      classes = 8;
    end else begin
      classes = int'(result.data[15:8]);
    end
    $display("config: %0d tiles, TRANSITION_CLASSES = %0d", result.data[7:0], classes);
  endtask

  function automatic void shadow_reset();
    for (int index = 0; index < TOP_REGISTERS; index++) top_shadow[index] = top_reset(index, classes);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < 256; index++)
        tile_shadow[tile][index] = tile_mapped(index, classes) ? tile_reset(index, classes) : '0;
    end
  endfunction

  function automatic void shadow_tile_write(int tile, int index, logic [31:0] data);
    if (!tile_writable(index, classes)) return;
    if (index == STATS_CTRL) begin
      tile_shadow[tile][index] = data & 32'h1;
      if (data[1]) begin
        for (int count = COUNT_BASE; count < 256; count++) tile_shadow[tile][count] = '0;
      end
    end else begin
      tile_shadow[tile][index] = data & tile_mask(index, classes);
    end
  endfunction

  // Tile -1 is the broadcast space
  task automatic tile_write(int tile, int index, logic [31:0] data);
    if (tile < 0) begin
      write_ok(broadcast_address(index), data, $sformatf("broadcast %s", tile_name(index)));
      for (int t = 0; t < TILES; t++) shadow_tile_write(t, index, data);
    end else begin
      write_ok(tile_address(tile, index), data, $sformatf("tile %0d %s", tile, tile_name(index)));
      shadow_tile_write(tile, index, data);
    end
  endtask

  task automatic top_write(int index, logic [31:0] data);
    if (index == LOOP_PHASE) pi_zero = 1'b0;
    write_ok(top_address(index), data, top_name(index));
    top_shadow[index] = data & top_mask(index);
  endtask

  task automatic check_tile(int tile, int index);
    read_expect(tile_address(tile, index), tile_shadow[tile][index], $sformatf("tile %0d %s", tile,
                tile_name(index)));
  endtask

  task automatic check_top(int index);
    read_expect(top_address(index), top_shadow[index], top_name(index));
  endtask

  task automatic check_tile_registers(int tile);
    for (int index = 0; index < 256; index++) begin
      if (tile_mapped(index, classes)) check_tile(tile, index);
    end
  endtask

  task automatic check_top_registers();
    for (int index = 0; index < TOP_REGISTERS; index++) check_top(index);
  endtask

  // Tile registers take patterns. stats_ctrl goes first, because its clear bit would wipe the counters.
  task automatic write_tile_patterns(int tile, int pass, bit counters);
    logic [15:0] address;
    address = (tile < 0) ? broadcast_address(STATS_CTRL) : tile_address(tile, STATS_CTRL);
    tile_write(tile, STATS_CTRL, pattern(pass, address) & 32'h1);
    for (int index = 0; index < 256; index++) begin
      if (tile_writable(index, classes) && index != STATS_CTRL && (counters || !is_count(index))) begin
        address = (tile < 0) ? broadcast_address(index) : tile_address(tile, index);
        tile_write(tile, index, pattern(pass, address));
      end
    end
  endtask

  task automatic write_top_patterns(int pass);
    for (int index = LOOP_CTRL; index < TOP_REGISTERS; index++) top_write(index, pattern(pass, top_address(index)));
  endtask

  task automatic check_metal_revision(string when);
    read_expect(top_address(CONFIG), top_reset(CONFIG, classes), {"config ", when});
    for (int tile = 0; tile < TILES; tile++)
      read_expect(tile_address(tile, REVISION), {24'h0, METAL_REVISION}, $sformatf("tile %0d revision %s", tile, when));
  endtask

  // Run: registers
  task automatic test_registers();
    logic [15:0] address;
    int count;
    int spot_tiles[3];
    int top_unmapped[12];
    spot_tiles = '{0, 7, 15};
    top_unmapped = '{5, 6, 7, 8, 'h10, 'h1F, 'h20, 'h21, 'h26, 'h40, 'h80, 'hFF};
    reset_both();
    read_classes();
    shadow_reset();

    // reset values
    check_top_registers();
    check_tile_registers(0);
    check_tile_registers(15);
    check_metal_revision("after reset");

    // tile decoding
    for (int tile = 0; tile < TILES; tile++) tile_write(tile, REF_LEVEL, 32'h30 + 32'(7 * tile));
    for (int tile = 0; tile < TILES; tile++) check_tile(tile, REF_LEVEL);

    // patterns, then their complements
    for (int pass = 0; pass < 2; pass++) begin
      write_top_patterns(pass);
      if (pi_code !== top_shadow[LOOP_PHASE][15:8])
        fail($sformatf("pi_code %02h after loop_phase was written with %04h", pi_code,
                       top_shadow[LOOP_PHASE][15:0]));
      write_tile_patterns(0, pass, 1'b1);
      write_tile_patterns(15, pass, 1'b1);
      check_top_registers();
      check_tile_registers(0);
      check_tile_registers(15);
    end

    // the other tiles: counters by broadcast, the rest with values of each tile's own
    for (int index = COUNT_BASE; index < 256; index++) begin
      if (tile_mapped(index, classes)) tile_write(-1, index, pattern(0, broadcast_address(index)));
    end
    for (int tile = 1; tile < TILES - 1; tile++) begin
      write_tile_patterns(tile, 0, 1'b0);
      check_tile_registers(tile);
    end

    // counter writes load bits 19:0
    count = count_index(1, 2, 1);
    tile_write(0, count, 32'hFFFF_FFFF);
    check_tile(0, count);
    tile_write(0, count, 32'h1234_5678);
    check_tile(0, count);

    // clear-all, tile by tile
    tile_write(0, STATS_CTRL, 32'h3);
    check_tile(0, STATS_CTRL);
    for (int index = COUNT_BASE; index < 256; index++) begin
      if (tile_mapped(index, classes)) check_tile(0, index);
    end
    check_tile(1, count_index(0, 0, 0));
    for (int tile = 1; tile < TILES; tile++) begin
      tile_write(tile, STATS_CTRL, 32'h3);
      for (int phase = 0; phase < 4; phase++) check_tile(tile, count_index(phase, (tile + phase) % classes, tile % 2));
      if (tile < TILES - 1) check_tile(tile + 1, count_index(3, classes - 1, 1));
    end

    // broadcast writes
    tile_write(-1, REF_LEVEL, 32'hA7);
    tile_write(-1, accumulator_index(2, THR1), 32'h1357);
    tile_write(-1, count_index(3, 1, 0), 32'h0005_4321);
    tile_write(-1, CLASS_LEVEL, 32'h00AA_5A96);
    foreach (spot_tiles[i]) begin
      check_tile(spot_tiles[i], REF_LEVEL);
      check_tile(spot_tiles[i], accumulator_index(2, THR1));
      check_tile(spot_tiles[i], count_index(3, 1, 0));
      check_tile(spot_tiles[i], CLASS_LEVEL);
    end

    // accesses that must end with PSLVERR and no effect
    access_expect_error(1'b0, broadcast_address(REF_LEVEL), "broadcast ref_level");
    access_expect_error(1'b0, broadcast_address(ID) | 16'(9 << 10), "broadcast index 0 with tile bits");
    access_expect_error(1'b1, broadcast_address(7), "broadcast index 7");
    access_expect_error(1'b1, top_address(ID), "id");
    access_expect_error(1'b1, top_address(CONFIG), "config");
    access_expect_error(1'b1, tile_address(9, REVISION), "tile 9 revision");
    access_expect_error(1'b1, broadcast_address(REVISION), "broadcast revision");
    access_expect_error(1'b0, broadcast_address(REVISION), "broadcast revision");
    check_metal_revision("after writes to it");
    check_tile_registers(9);
    for (int bit_number = 10; bit_number <= 14; bit_number++) begin
      for (int index = 0; index < TOP_REGISTERS; index++) begin
        address = top_address(index) | 16'(1 << bit_number);
        access_expect_error(1'b1, address, $sformatf("%s with bit %0d set", top_name(index), bit_number));
        access_expect_error(1'b0, address, $sformatf("%s with bit %0d set", top_name(index), bit_number));
      end
    end
    foreach (top_unmapped[i]) begin
      access_expect_error(1'b1, top_address(top_unmapped[i]), top_name(top_unmapped[i]));
      access_expect_error(1'b0, top_address(top_unmapped[i]), top_name(top_unmapped[i]));
    end
    for (int index = 0; index < 256; index++) begin
      if (!tile_mapped(index, classes)) begin
        access_expect_error(1'b1, tile_address(0, index), $sformatf("tile 0 %s", tile_name(index)));
        access_expect_error(1'b0, tile_address(0, index), $sformatf("tile 0 %s", tile_name(index)));
      end
    end

    check_top_registers();
    check_tile_registers(0);
    check_tile_registers(15);
    check_tile(7, REF_LEVEL);
    test_completed = 1'b1;
  endtask

  // Run: workload
  task automatic report_workload_figures();
    int best_start;
    int best_length;
    int run_start;
    int first_valid;
    int window_end;
    int valid_words;
    int change;
    logic [7:0] previous;

    best_start = 0;
    best_length = 0;
    run_start = -1;
    first_valid = -1;
    for (int line = 0; line <= case_length; line++) begin
      bit valid;
      valid = (line < case_length) && stream_lines[line][896];
      if (valid && first_valid < 0) first_valid = line;
      if (valid && run_start < 0) run_start = line;
      if (!valid && run_start >= 0) begin
        if (line - run_start > best_length) begin
          best_start = run_start;
          best_length = line - run_start;
        end
        run_start = -1;
      end
    end
    if (best_length * 2 < case_length) begin
      fail($sformatf("case %s: longest run of valid words is %0d of %0d lines, not sustained traffic",
                     case_name, best_length, case_length));
      return;
    end

    window_end = best_start + best_length - 1 + 8;
    if (window_end > case_length - 1) window_end = case_length - 1;
    valid_words = 0;
    for (int line = best_start + 8; line <= window_end; line++) valid_words += observed_valid[line];
    $display("sustained window: words launched at lines %0d to %0d, dec_valid in %0d of %0d cycles",
             best_start, best_start + best_length - 1, valid_words, window_end - best_start - 7);
    $display("FIGURE words_per_cycle %.3f", real'(valid_words) / real'(window_end - best_start - 7));

    change = -1;
    previous = pi_before_stream;
    for (int line = 0; line < case_length && change < 0; line++) begin
      if (observed_pi[line] !== previous) change = line;
      previous = observed_pi[line];
    end
    if (change < 0 || change < first_valid)
      fail($sformatf("case %s: pi_code first changes at line %0d, first valid word at line %0d", case_name,
                     change, first_valid));
    else
      $display("FIGURE phase_latency_cycles %0d", change - first_valid);
  endtask

  // Run: classes
  // After the case, every transition of every tile is mapped in turn to each unclassified
  // code while valid noise words flow. No edge may then vote or count, so the majority stays
  // 0 and pi_code stands still. Adaptation is off to keep the noise decisions spread over
  // all four levels, so that every transition occurs.
  localparam int SWEEP_WORDS = 200;
  localparam int SWEEP_MINIMUM = 4;

  task automatic unclassified_sweep();
    int rounds;
    int fewest;
    longint round_start;

    reset_both();
    allow_time(100_000_000);
    read_classes();
    shadow_reset();
    rounds = 16 - classes;
    fewest = SWEEP_WORDS * 4;
    tile_write(-1, ADAPT_CTRL, 32'h300);
    top_write(LOOP_CTRL, 32'h048);
    top_write(LOOP_PHASE, 32'h5A00);

    for (int round = 0; round < rounds; round++) begin
      logic [47:0] class_map;
      for (int index = 0; index < 12; index++)
        class_map[4*index +: 4] = 4'(classes + (index + round) % rounds);
      sweep_counting = 1'b0;
      tile_write(-1, CLASS_MAP0, class_map[31:0]);
      tile_write(-1, CLASS_MAP1, {16'h0, class_map[47:32]});
      if (round == 0) begin
        idle_from = NEVER;
        noise_last = NEVER;
        sweep_pi = pi_code;
        sweep_carry = dec_symbol[127:126];
        sweep_on = 1'b1;
      end
      foreach (sweep_seen[t, i]) sweep_seen[t][i] = 0;
      sweep_counting = 1'b1;
      round_start = edge_count;
      wait (edge_count >= round_start + SWEEP_WORDS + ((round == 0) ? 8 : 0));
      sweep_counting = 1'b0;
      foreach (sweep_seen[t, i]) if (sweep_seen[t][i] < fewest) fewest = sweep_seen[t][i];
    end

    noise_last = edge_count;
    wait (edge_count >= noise_last + 16);
    sweep_on = 1'b0;
    if (sweep_pi !== 8'h5A) fail($sformatf("pi_code %02h after loop_phase was written with 5A00", sweep_pi));
    check_top(LOOP_PHASE);
    check_top(LOOP_INTEGRATOR);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = COUNT_BASE; index < 256; index++) begin
        if (tile_mapped(index, classes)) check_tile(tile, index);
      end
    end
    $display("unclassified sweep: %0d maps, each tile met every transition at least %0d times under each",
             rounds, fewest);
    if (fewest < SWEEP_MINIMUM)
      fail($sformatf("a transition occurred fewer than %0d times under a map", SWEEP_MINIMUM));
  endtask

  task automatic test_case(string name);
    reset_both();
    run_case(name);
    if (name == "workload") report_workload_figures();
    if (name == "classes") unclassified_sweep();
    test_completed = 1'b1;
  endtask

  // Run: dsp_reset
  // reset_edges is the number of edges from the first edge that samples the pin to the
  // first edge at which the registers act on it: 5 through the synchronizer, 3 in test mode.
  task automatic dsp_reset_in_traffic(int reset_edges);
    apb_result_t result;
    longint cut;
    longint first_low;
    longint first_high;
    longint fall;

    load_case("quiet");
    run_setup_ops();
    write_ok(tile_address(9, REF_LEVEL), 32'h6D, "tile 9 ref_level");
    $display("case quiet: its %0d in-stream accesses are left out of this run", stream_ops.size());
    start_stream(edge_count + 17);

    cut = -1;
    for (int line = case_length / 2; line < case_length && cut < 0; line++) begin
      if (stream_lines[line][896]) cut = line;
    end
    if (cut < 0) begin
      fail("case quiet has no valid word in its second half");
      cut = case_length / 2;
    end

    // Quiet stays checked up to edge A+4, where A is the first edge that samples the reset
    // (A+2 in test mode), and the outputs must read 0 from the edge after
    wait (edge_count >= stream_base + cut);
    fall = clear_of_edges(now_ps() + dsp_period_ps / 2);
    stream_last = cut + reset_edges;
    reset_from = stream_base + cut + reset_edges + 1;
    reset_to = NEVER;
    idle_from = NEVER;
    noise_last = NEVER;
    dsp_reset_pulse(fall, fall + 20 * dsp_period_ps + dsp_period_ps / 3, first_low, first_high);
    if (first_low != stream_base + cut + 1) fail("bench: the DSP reset did not start in the planned cycle");
    reset_to = first_high + reset_edges - 2;
    noise_last = first_high + reset_edges - 2;

    // post_reset starts at E+4 (E+2 in test mode) while the first APB access after the reset
    // runs. Valid noise words up to the edge before must all be dropped.
    load_case("post_reset");
    if (setup_ops.size() != 0) fail("case post_reset has setup accesses, which cannot precede its stream");
    if (!stream_lines[0][896]) fail("case post_reset does not start with a valid word");
    start_stream(first_high + reset_edges - 1);
    idle_from = first_high + reset_edges - 1;
    apb_read(tile_address(9, REF_LEVEL), result);
    if (result.slverr) begin
      if (result.data !== '0) fail($sformatf("read after DSP reset: PRDATA %08h with PSLVERR", result.data));
    end else if (result.data !== 32'h14) begin
      fail($sformatf("read of tile 9 ref_level right after DSP reset: %08h with OKAY, reset value 00000014",
                     result.data));
    end
    $display("access in the first apb_pclk cycle after DSP reset: %s", result.slverr ? "PSLVERR" : "OKAY");
    start_stream_ops();
    finish_stream();
  endtask

  task automatic dsp_reset_while_idle();
    apb_result_t read_result;
    apb_result_t write_result;
    longint fall;
    longint first_low;
    longint first_high;

    write_tile_patterns(-1, 0, 1'b1);
    write_top_patterns(0);
    check_tile(7, accumulator_index(1, GAIN));
    check_tile(15, CLASS_MAP0);
    check_tile(0, count_index(2, 3, 1));

    // Accesses made while the APB side sees the reset must end at once
    fall = clear_of_edges(now_ps() + 2000);
    reset_from = first_edge_after(fall) + 5;
    reset_to = NEVER;
    fork
      dsp_reset_pulse(fall, fall + 120 * dsp_period_ps, first_low, first_high);
      begin
        wait_until_ps(fall + 4 * APB_PERIOD_PS);
        apb_read(tile_address(2, REF_LEVEL), read_result);
        apb_write(tile_address(2, REF_LEVEL), 32'h77, write_result);
      end
    join
    if (reset_from != first_low + 5) fail("bench: the DSP reset did not start in the planned cycle");
    if (!read_result.slverr || read_result.data !== '0 || read_result.wait_cycles > 1)
      fail($sformatf("read during DSP reset: PSLVERR %0b, PRDATA %08h after %0d wait cycles", read_result.slverr,
                     read_result.data, read_result.wait_cycles));
    if (!write_result.slverr || write_result.data !== '0 || write_result.wait_cycles > 1)
      fail($sformatf("write during DSP reset: PSLVERR %0b, PRDATA %08h after %0d wait cycles", write_result.slverr,
                     write_result.data, write_result.wait_cycles));
    if (write_result.done_ps > clear_of_edges(fall + 120 * dsp_period_ps))
      fail("bench: the accesses during DSP reset outlasted it");
    reset_to = first_high + 4;
    idle_from = first_high + 5;
    symbol_zero = 1'b1;
    pi_zero = 1'b1;
    repeat (8) @(posedge apb_pclk);

    shadow_reset();
    check_top_registers();
    check_tile_registers(0);
    check_tile_registers(7);
    check_tile_registers(15);
  endtask

  // The read is launched with the reset stepped across it by 0.6 dsp_clk periods
  task automatic dsp_reset_during_read();
    apb_result_t result;
    longint duration;
    longint setup_edge;
    longint fall;
    longint first_low;
    longint first_high;
    int iteration;
    int hits;
    int error_responses;

    write_ok(tile_address(4, REF_LEVEL), 32'h5B, "tile 4 ref_level");
    apb_read(tile_address(4, REF_LEVEL), result);
    if (result.slverr || result.data !== 32'h5B) fail("tile 4 ref_level does not read back");
    duration = result.done_ps - result.setup_ps;

    iteration = 0;
    hits = 0;
    error_responses = 0;
    for (longint offset = 5000; offset <= duration + dsp_period_ps; offset += dsp_period_ps * 6 / 10) begin
      int tile;
      logic [31:0] value;
      tile = iteration % TILES;
      value = 32'h40 + 32'(iteration % 64);
      write_ok(tile_address(tile, REF_LEVEL), value, $sformatf("tile %0d ref_level", tile));
      read_expect(top_address(ID), ID_VALUE, "id");
      setup_edge = next_setup_edge();
      fall = setup_edge + offset;
      fork
        apb_read(tile_address(tile, REF_LEVEL), result);
        dsp_reset_pulse(fall, fall + 6 * dsp_period_ps, first_low, first_high);
      join
      if (result.slverr) begin
        error_responses++;
        if (result.data !== '0) fail($sformatf("reset phase %0d: PRDATA %08h with PSLVERR", iteration, result.data));
      end else if (result.data !== value) begin
        fail($sformatf("reset phase %0d: read of tile %0d ref_level returned %08h with OKAY, true value %08h",
                       iteration, tile, result.data, value));
      end
      if (clear_of_edges(fall) < result.done_ps) hits++;
      else if (result.slverr) fail($sformatf("reset phase %0d: PSLVERR before the reset started", iteration));
      wait_until_ps(dsp_edge_time(first_high + 5) + 8 * APB_PERIOD_PS);
      iteration++;
    end
    $display("read hit by DSP reset: %0d phases, %0d reset before completion, %0d PSLVERR", iteration, hits,
             error_responses);
    if (hits < 8) fail($sformatf("only %0d reset phases hit the read", hits));
  endtask

  task automatic test_dsp_reset();
    reset_both();
    read_classes();
    shadow_reset();
    allow_time(150_000_000);
    dsp_reset_in_traffic(5);
    dsp_reset_while_idle();
    dsp_reset_during_read();
    test_completed = 1'b1;
  endtask

  // Run: dsp_reset_short
  int first_cycle_accesses = 0;

  // Access B (a write of a new value, or a read) starts at setup_edge and read C follows it.
  // What C may return depends on where the reset lands against B, so the allowed values are
  // worked out from the edge times of the pulse.
  task automatic short_reset_case(longint fall_offset, longint rise_offset, bit write_b, int iteration);
    int tile;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    apb_result_t access_b;
    apb_result_t access_c;
    apb_result_t access_d;
    longint setup_edge;
    longint first_low;
    longint first_high;
    longint fall;
    longint effect_late;
    longint normal_early;
    longint normal_late;
    longint first_cycle_edge;
    string label;
    bit allow_old;
    bit allow_new;
    bit allow_reset;

    tile = iteration % TILES;
    address = tile_address(tile, REF_LEVEL);
    old_value = 32'h80 | 32'(iteration & 'h3F);
    new_value = 32'h40 | 32'(iteration & 'h1F);
    reset_value = tile_reset(REF_LEVEL, classes);
    write_ok(address, old_value, $sformatf("tile %0d ref_level", tile));
    read_expect(address, old_value, $sformatf("tile %0d ref_level", tile));
    if (!write_b) read_expect(top_address(ID), ID_VALUE, "id");

    setup_edge = next_apb_edge(now_ps() + 3 * APB_PERIOD_PS);
    fork
      begin
        wait_until_ps(setup_edge - APB_PERIOD_PS / 2);
        if (write_b) apb_write(address, new_value, access_b);
        else apb_read(address, access_b);
        apb_read(address, access_c);
      end
      dsp_reset_pulse(setup_edge + fall_offset, setup_edge + rise_offset, first_low, first_high);
    join

    fall = clear_of_edges(setup_edge + fall_offset);
    effect_late = dsp_edge_time(first_low + 6);
    normal_early = dsp_edge_time(first_high + 4);
    normal_late = dsp_edge_time(first_high + 6);
    label = $sformatf("short reset %0d (%0d edges low, from %0d to %0d ps against B's setup edge)", iteration,
                      first_high - first_low, clear_of_edges(setup_edge + fall_offset) - setup_edge,
                      clear_of_edges(setup_edge + rise_offset) - setup_edge);
    first_cycle_edge = next_apb_edge(clear_of_edges(setup_edge + rise_offset));
    if (access_b.setup_ps == first_cycle_edge || access_c.setup_ps == first_cycle_edge) first_cycle_accesses++;

    // B
    if (access_b.slverr) begin
      if (access_b.data !== '0) fail($sformatf("%s: B returned PRDATA %08h with PSLVERR", label, access_b.data));
      if (fall >= access_b.done_ps) fail($sformatf("%s: B ended with PSLVERR before the reset", label));
    end else if (write_b) begin
      if (access_b.data !== '0) fail($sformatf("%s: write B returned PRDATA %08h", label, access_b.data));
    end else begin
      allow_old = access_b.sample_ps < effect_late;
      allow_reset = access_b.done_ps > normal_early;
      if (!((allow_old && access_b.data === old_value) || (allow_reset && access_b.data === reset_value)))
        fail($sformatf("%s: read B returned %08h with OKAY (value before %08h, reset value %08h)", label,
                       access_b.data, old_value, reset_value));
    end
    if (access_b.sample_ps > normal_late + 4 * APB_PERIOD_PS && access_b.slverr)
      fail($sformatf("%s: B started after the reset had ended and still got PSLVERR", label));

    // C
    if (write_b && access_b.slverr) begin
      allow_old = 1'b0;
      allow_new = 1'b0;
      allow_reset = 1'b1;
    end else if (write_b) begin
      allow_old = 1'b0;
      allow_new = 1'b1;
      allow_reset = effect_late >= access_b.sample_ps;
    end else begin
      allow_old = access_c.sample_ps < effect_late && !(!access_b.slverr && access_b.data === reset_value);
      allow_new = 1'b0;
      allow_reset = access_c.done_ps > normal_early;
    end
    if (access_c.slverr) begin
      if (access_c.data !== '0) fail($sformatf("%s: C returned PRDATA %08h with PSLVERR", label, access_c.data));
      if (access_c.sample_ps > normal_late + 4 * APB_PERIOD_PS)
        fail($sformatf("%s: C started after the reset had ended and still got PSLVERR", label));
      if (fall >= access_c.done_ps) fail($sformatf("%s: C ended with PSLVERR before the reset", label));
    end else if (!((allow_old && access_c.data === old_value) || (allow_new && access_c.data === new_value) ||
                   (allow_reset && access_c.data === reset_value))) begin
      fail($sformatf("%s: %s B ended with %s, then C read %08h with OKAY (before %08h, written %08h, reset %08h)",
                     label, write_b ? "write" : "read", access_b.slverr ? "PSLVERR" : "OKAY", access_c.data,
                     old_value, write_b ? new_value : old_value, reset_value));
    end

    // D takes the first cycle after a pulse that ended with the bus idle
    if (clear_of_edges(setup_edge + rise_offset) > access_c.done_ps + APB_DRIVE_PS) begin
      apb_read(address, access_d);
      if (access_d.setup_ps != first_cycle_edge)
        fail($sformatf("%s: bench did not start D in the first cycle after the reset", label));
      else first_cycle_accesses++;
      if (access_d.slverr && access_d.data !== '0)
        fail($sformatf("%s: D returned PRDATA %08h with PSLVERR", label, access_d.data));
      else if (!access_d.slverr && access_d.data !== reset_value)
        fail($sformatf("%s: read D after the reset returned %08h with OKAY, reset value %08h", label,
                       access_d.data, reset_value));
    end

    wait_until_ps(dsp_edge_time(first_high + 5) + 6 * APB_PERIOD_PS);
  endtask

  localparam int SHORT_PHASES = 36;
  localparam longint SHORT_STEP_PS = 4100;

  task automatic test_dsp_reset_short();
    int widths[3];
    int iteration;
    widths = '{1, 2, 5};
    reset_both();
    read_classes();
    allow_time(150_000_000);
    first_cycle_accesses = 0;
    iteration = 0;

    // The pulse ends from one apb_pclk period before B's setup edge to well after C
    for (int width = 0; width < 3; width++) begin
      for (int write_b = 1; write_b >= 0; write_b--) begin
        for (int phase = 0; phase < SHORT_PHASES; phase++) begin
          longint rise;
          rise = -APB_PERIOD_PS + 500 + phase * SHORT_STEP_PS;
          short_reset_case(rise - widths[width] * dsp_period_ps, rise, write_b[0], iteration);
          iteration++;
        end
      end
    end

    // The pulse from 8 to 19 ns against apb_pclk edges at 0, 10 and 20 ns, once with B set up at 10
    // (its request rises at 20) and once with B set up at 20
    for (int write_b = 1; write_b >= 0; write_b--) begin
      short_reset_case(-2000, 9000, write_b[0], iteration);
      iteration++;
      short_reset_case(-12000, -1000, write_b[0], iteration);
      iteration++;
    end

    $display("short DSP resets: %0d cases, %0d with an access in the first apb_pclk cycle after the reset",
             iteration, first_cycle_accesses);
    if (first_cycle_accesses < 6) fail("too few accesses started in the first cycle after a short reset");
    test_completed = 1'b1;
  endtask

  // Run: apb_reset
  // Read or write X to tile 15 is cut by a one-cycle APB reset, and access Y starts in the first
  // apb_pclk cycle after it. Y goes to tile 3: a read of ref_level or a write of mu.
  task automatic apb_reset_case(bit write_x, int delay, bit write_y, int scenario, inout logic [31:0] x_value,
                                input logic [31:0] adapt_value, inout int aborted);
    apb_result_t access_x;
    apb_result_t access_y;
    apb_result_t readback;
    logic [15:0] x_address;
    logic [15:0] y_address;
    logic [31:0] x_new;
    logic [31:0] y_data;
    longint setup_edge;
    longint fall;
    string label;

    x_address = tile_address(15, REF_LEVEL);
    x_new = 32'h60 + 32'(scenario);
    y_address = write_y ? tile_address(3, ADAPT_CTRL) : tile_address(3, REF_LEVEL);
    y_data = (adapt_value & ~32'h700) | (32'(scenario % 8) << 8);
    label = $sformatf("APB reset %0d (%s X, reset %0d cycles after its setup edge, %s Y)", scenario,
                      write_x ? "write" : "read", delay, write_y ? "write" : "read");

    setup_edge = next_setup_edge();
    fall = setup_edge + delay * APB_PERIOD_PS + (((scenario / 2) % 2 != 0) ? 7000 : 3000);
    fork
      apb_access(write_x, x_address, x_new, access_x);
      apb_reset_pulse(fall, fall + APB_PERIOD_PS);
    join
    if (access_x.aborted) aborted++;
    else if (access_x.slverr || (!write_x && access_x.data !== x_value))
      fail($sformatf("%s: X completed before the reset with %08h, PSLVERR %0b", label, access_x.data,
                     access_x.slverr));

    apb_access(write_y, y_address, y_data, access_y);
    if (access_y.slverr)
      fail($sformatf("%s: Y ended with PSLVERR", label));
    else if (write_y && access_y.data !== '0)
      fail($sformatf("%s: write Y completed with PRDATA %08h", label, access_y.data));
    else if (!write_y && access_y.data !== 32'h27)
      fail($sformatf("%s: read Y of tile 3 ref_level returned %08h, expected 00000027", label, access_y.data));

    if (write_y) read_expect(y_address, y_data & tile_mask(ADAPT_CTRL, classes), {label, ", tile 3 adapt_ctrl"});
    apb_read(x_address, readback);
    if (readback.slverr || !(readback.data === x_value || (write_x && readback.data === x_new)))
      fail($sformatf("%s: tile 15 ref_level reads %08h, expected %08h%s", label, readback.data, x_value,
                     write_x ? $sformatf(" or %08h", x_new) : ""));
    else x_value = readback.data;
  endtask

  localparam int APB_RESET_CASES = 8;

  task automatic test_apb_reset();
    apb_result_t result;
    logic [31:0] x_value;
    logic [31:0] adapt_value;
    logic [31:0] ref_level_15;
    logic [31:0] ref_level_3;
    int aborted;

    reset_both();
    read_classes();
    allow_time(200_000_000);
    load_case("quiet");
    run_setup_ops();
    apb_read(tile_address(15, REF_LEVEL), result);
    ref_level_15 = result.data;
    apb_read(tile_address(3, REF_LEVEL), result);
    ref_level_3 = result.data;
    apb_read(tile_address(3, ADAPT_CTRL), result);
    adapt_value = result.data;
    x_value = 32'h5C;
    write_ok(tile_address(15, REF_LEVEL), x_value, "tile 15 ref_level");
    write_ok(tile_address(3, REF_LEVEL), 32'h27, "tile 3 ref_level");
    for (int index = COUNT_BASE; index < 256; index++) begin
      if (tile_mapped(index, classes)) write_ok(broadcast_address(index), 32'hF_FFFF, "broadcast counter");
    end

    $display("case quiet: its %0d in-stream accesses are left out of this run", stream_ops.size());
    stream_ops.delete();
    start_stream(edge_count + 17);
    wait (edge_count >= stream_base);
    aborted = 0;
    for (int scenario = 0; scenario < APB_RESET_CASES; scenario++) begin
      apb_reset_case(scenario >= APB_RESET_CASES / 2, scenario % (APB_RESET_CASES / 2) + 1, scenario[0], scenario,
                     x_value, adapt_value, aborted);
      if (edge_count - stream_base > stream_last)
        fail($sformatf("APB reset %0d: case quiet ended before the APB reset runs did", scenario));
    end
    $display("APB resets: %0d cases, %0d cut an access", APB_RESET_CASES, aborted);
    if (aborted < APB_RESET_CASES / 2) fail("too few APB resets cut an access");

    write_ok(tile_address(3, ADAPT_CTRL), adapt_value, "tile 3 adapt_ctrl");
    write_ok(tile_address(15, REF_LEVEL), ref_level_15, "tile 15 ref_level");
    write_ok(tile_address(3, REF_LEVEL), ref_level_3, "tile 3 ref_level");
    finish_stream();

    // Every counter started saturated, so the traffic must leave it there
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = COUNT_BASE; index < 256; index++) begin
        if (tile_mapped(index, classes))
          read_expect(tile_address(tile, index), 32'hF_FFFF, $sformatf("tile %0d %s after traffic", tile,
                      tile_name(index)));
      end
    end
    test_completed = 1'b1;
  endtask

  // Run: apb_reset_slow
  // The DSP half must still be performing X when the cut request falls, so this run slows
  // dsp_clk to 8.3 ns. It stays faster than apb_pclk, and its access then spans a few
  // apb_pclk cycles.
  localparam longint SLOW_DSP_PERIOD_PS = 8300;
  localparam longint SLOW_STEP_PS = 2930;
  localparam int SLOW_BUSY_MINIMUM = 6;

  // X to tile 15 is cut at offset after its setup edge, and Y to tile 3 follows at once.
  // span is the time from the setup edge to the end of an undisturbed X.
  task automatic slow_reset_case(bit write_x, bit write_y, longint offset, longint span, int scenario,
                                 inout logic [31:0] x_value, inout logic [31:0] y_value,
                                 inout int cut, inout int busy);
    apb_result_t access_x;
    apb_result_t access_y;
    apb_result_t readback;
    logic [15:0] x_address;
    logic [15:0] y_address;
    logic [31:0] x_new;
    logic [31:0] y_new;
    longint setup_edge;
    longint fall;
    string label;

    x_address = tile_address(15, REF_LEVEL);
    y_address = tile_address(3, REF_LEVEL);
    x_new = 32'h60 + 32'(scenario % 32);
    y_new = 32'h20 + 32'(scenario % 32);
    setup_edge = next_setup_edge();
    fall = clear_of_edges(setup_edge + offset);
    label = $sformatf("slow APB reset %0d (%s X, reset %0d ps after its setup edge, %s Y)", scenario,
                      write_x ? "write" : "read", fall - setup_edge, write_y ? "write" : "read");
    fork
      apb_access(write_x, x_address, x_new, access_x);
      apb_reset_pulse(fall, fall + APB_PERIOD_PS);
    join

    // A cut counts as busy when the request was up long enough for the DSP half to see it,
    // and fell no later than the acknowledge of an undisturbed X can rise. The request rises
    // by the edge after the sample edge and falls on the second or third edge after the pin.
    // The acknowledge rises at least two edges before the edge that shows PREADY.
    if (access_x.responded) begin
      if (access_x.slverr || (!write_x && access_x.data !== x_value) || (write_x && access_x.data !== '0))
        fail($sformatf("%s: X answered %08h, PSLVERR %0b, before the reset", label, access_x.data,
                       access_x.slverr));
    end else begin
      cut++;
      if (next_apb_edge(fall) >= access_x.sample_ps + 3 * dsp_period_ps &&
          next_apb_edge(fall) + 2 * APB_PERIOD_PS <= setup_edge + span - 3 * APB_PERIOD_PS)
        busy++;
    end

    apb_access(write_y, y_address, y_new, access_y);
    if (access_y.aborted || access_y.slverr)
      fail($sformatf("%s: Y ended with PSLVERR %0b, aborted %0b", label, access_y.slverr, access_y.aborted));
    else if (write_y && access_y.data !== '0)
      fail($sformatf("%s: write Y completed with PRDATA %08h", label, access_y.data));
    else if (!write_y && access_y.data !== y_value)
      fail($sformatf("%s: read Y of tile 3 ref_level returned %08h, expected %08h", label, access_y.data,
                     y_value));
    if (write_y) begin
      y_value = y_new;
      read_expect(y_address, y_value, {label, ", tile 3 ref_level after Y"});
    end

    apb_read(x_address, readback);
    if (readback.slverr || !(readback.data === x_value || (write_x && readback.data === x_new)))
      fail($sformatf("%s: tile 15 ref_level reads %08h, expected %08h%s", label, readback.data, x_value,
                     write_x ? $sformatf(" or %08h", x_new) : ""));
    else x_value = readback.data;
  endtask

  task automatic test_apb_reset_slow();
    apb_result_t result;
    logic [31:0] x_value;
    logic [31:0] y_value;
    longint span[2];
    int scenario;
    int cut[2];
    int busy[2];

    reset_both();
    read_classes();
    allow_time(300_000_000);
    idle_from = NEVER;
    noise_last = NEVER;
    x_value = 32'h5C;
    y_value = 32'h27;
    write_ok(tile_address(15, REF_LEVEL), x_value, "tile 15 ref_level");
    write_ok(tile_address(3, REF_LEVEL), y_value, "tile 3 ref_level");

    // undisturbed accesses set the sweep
    apb_read(tile_address(15, REF_LEVEL), result);
    if (result.slverr || result.data !== x_value) fail("tile 15 ref_level does not read back");
    span[0] = result.done_ps - result.setup_ps;
    apb_write(tile_address(15, REF_LEVEL), x_value, result);
    if (result.slverr) fail("write of tile 15 ref_level ended with PSLVERR");
    span[1] = result.done_ps - result.setup_ps;
    $display("dsp_clk %0d ps: a tile-15 read takes %0d ps and a write %0d ps from the setup edge", dsp_period_ps,
             span[0], span[1]);

    scenario = 0;
    cut = '{0, 0};
    busy = '{0, 0};
    for (int write_x = 1; write_x >= 0; write_x--) begin
      for (longint offset = 2000; offset <= span[write_x]; offset += SLOW_STEP_PS) begin
        slow_reset_case(write_x[0], scenario[0], offset, span[write_x], scenario, x_value, y_value, cut[write_x],
                        busy[write_x]);
        scenario++;
      end
    end
    $display("slow APB resets: %0d cases, %0d reads and %0d writes cut, %0d and %0d of them with the DSP half busy",
             scenario, cut[0], cut[1], busy[0], busy[1]);
    if (busy[0] < SLOW_BUSY_MINIMUM || busy[1] < SLOW_BUSY_MINIMUM)
      fail($sformatf("fewer than %0d reads or writes were cut while the DSP half was busy", SLOW_BUSY_MINIMUM));
    test_completed = 1'b1;
  endtask

  // Run: test_mode
  function automatic string relative_edge(int shift);
    return (shift < 0) ? $sformatf("F%0d", shift) : $sformatf("F+%0d", shift);
  endfunction

  // A read of an unmapped top register ends with no wait state. Its setup phase is sampled at
  // edge F + shift, where F is the first apb_pclk edge that samples apb_presetn low, and it is
  // answered only if the APB side is not yet in reset there.
  task automatic apb_entry_probe(int shift, output bit answered);
    longint fall_edge;
    longint rise;
    bit ready;
    fall_edge = next_apb_edge(now_ps() + 3 * APB_PERIOD_PS);
    apb_hold_bus = 1'b1;
    fork
      begin
        wait_until_ps(fall_edge + (shift - 1) * APB_PERIOD_PS + APB_DRIVE_PS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = top_address(8);
        wait_ps(APB_PERIOD_PS);
        apb_penable = 1'b1;
        ready = (apb_pready === 1'b1);
        if (ready && (apb_pslverr !== 1'b1 || apb_prdata !== '0))
          fail($sformatf("APB reset probe at %s: unmapped read answered PSLVERR %0b, PRDATA %08h",
                         relative_edge(shift), apb_pslverr, apb_prdata));
        wait_ps(APB_PERIOD_PS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = '0;
      end
      begin
        rise = fall_edge + 4 * APB_PERIOD_PS - APB_PERIOD_PS / 2;
        apb_reset_pulse(fall_edge - 7000, rise);
      end
    join
    apb_hold_bus = 1'b0;
    answered = ready;
    repeat (8) @(posedge apb_pclk);
  endtask

  // Read Y starts on the first apb_pclk edge after a one-cycle APB reset pulse that falls
  // 3 ns after start, an apb_pclk edge. Its latency counts from that edge.
  task automatic apb_release_latency(longint start, string mode, output longint latency);
    apb_result_t result;
    wait_until_ps(start - APB_PERIOD_PS / 2);
    fork
      apb_reset_pulse(start + 3000, start + 13000);
      begin
        wait_until_ps(start + 14000);
        apb_read(tile_address(3, REF_LEVEL), result);
      end
    join
    if (result.slverr || result.data !== 32'h27)
      fail($sformatf("%s: read of tile 3 ref_level after an APB reset returned %08h, PSLVERR %0b", mode,
                     result.data, result.slverr));
    if (result.setup_ps != start + 2 * APB_PERIOD_PS)
      fail($sformatf("bench: %s read after the APB reset set up at %0d ps, not %0d", mode, result.setup_ps,
                     start + 2 * APB_PERIOD_PS));
    latency = result.done_ps - result.setup_ps;
  endtask

  function automatic longint common_period();
    longint a;
    longint b;
    a = dsp_period_ps;
    b = APB_PERIOD_PS;
    while (b != 0) begin
      longint remainder;
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return dsp_period_ps / a * APB_PERIOD_PS;
  endfunction

  task automatic test_test_mode();
    bit expected_normal[4];
    bit expected_bypass[4];
    bit answered[4];
    bit normal_answered[4];
    longint common;
    longint start;
    longint normal_latency;
    longint bypass_latency;
    longint restored_latency;

    reset_both();
    read_classes();
    allow_time(100_000_000);
    write_ok(tile_address(3, REF_LEVEL), 32'h27, "tile 3 ref_level");

    // APB reset entry: through the synchronizer the APB side is reset from F+2, in test mode from F
    expected_normal = '{1, 1, 1, 0};
    expected_bypass = '{1, 0, 0, 0};
    for (int shift = -1; shift <= 2; shift++) apb_entry_probe(shift, normal_answered[shift + 1]);

    // The bypassed release raises Y's request two apb_pclk cycles earlier against the pulse, so
    // the test-mode pulse comes 20 ns later in the common period of the clocks. The request then
    // meets dsp_clk at the same phase and Y must end exactly two cycles sooner.
    common = common_period();
    start = next_apb_edge(now_ps() + 2 * APB_PERIOD_PS);
    apb_release_latency(start, "functional mode", normal_latency);

    wait_until_ps(clear_of_edges(now_ps() + 2 * APB_PERIOD_PS));
    test_mode = 1'b1;
    for (int shift = -1; shift <= 2; shift++) apb_entry_probe(shift, answered[shift + 1]);
    foreach (answered[i]) begin
      if (normal_answered[i] !== expected_normal[i] || answered[i] !== expected_bypass[i])
        fail($sformatf("APB reset probe at %s: answered %0b, and %0b in test mode, expected %0b and %0b",
                       relative_edge(i - 1), normal_answered[i], answered[i], expected_normal[i],
                       expected_bypass[i]));
    end
    start += ((now_ps() - start) / common + 2) * common + 2 * APB_PERIOD_PS;
    apb_release_latency(start, "test mode", bypass_latency);
    if (bypass_latency != normal_latency - 2 * APB_PERIOD_PS)
      fail($sformatf("read after an APB reset takes %0d ps in test mode and %0d ps without, not two cycles less",
                     bypass_latency, normal_latency));

    // DSP reset entry and release, two edges earlier than through the synchronizer
    dsp_reset_in_traffic(3);
    write_ok(tile_address(3, REF_LEVEL), 32'h27, "tile 3 ref_level");

    wait_until_ps(clear_of_edges(now_ps() + 2 * APB_PERIOD_PS));
    test_mode = 1'b0;
    start += ((now_ps() - start) / common + 2) * common - 2 * APB_PERIOD_PS;
    apb_release_latency(start, "functional mode again", restored_latency);
    if (restored_latency != normal_latency)
      fail($sformatf("read after an APB reset takes %0d ps once test_mode is low again, %0d ps before",
                     restored_latency, normal_latency));
    $display("test mode: unmapped reads sampled at F-1 to F+2 answered %0b%0b%0b%0b, %0b%0b%0b%0b in test mode",
             normal_answered[0], normal_answered[1], normal_answered[2], normal_answered[3],
             answered[0], answered[1], answered[2], answered[3]);
    $display("test mode: a read after an APB reset takes %0d ps, %0d ps in test mode, %0d ps after it",
             normal_latency, bypass_latency, restored_latency);
    test_completed = 1'b1;
  endtask

  // Main
  string test_name = "";

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    dsp_period_ps = (test_name == "apb_reset_slow") ? SLOW_DSP_PERIOD_PS : longint'(period_ns * 1000.0);
    dsp_high_ps = dsp_period_ps / 2;
    apb_start_ps = (dsp_period_ps >= 500) ? choose_apb_start() : -1;
    if (apb_start_ps < 0) begin
      fail($sformatf("no apb_pclk phase keeps clear of a %0d ps dsp_clk", dsp_period_ps));
      finish_bench();
    end
    clocks_ready = 1'b1;
    $display("cdr_top_tb: test %s, dsp_clk %0d ps, apb_pclk %0d ps from %0d ps", test_name, dsp_period_ps,
             APB_PERIOD_PS, apb_start_ps);

    // Any other name is a case under tests/cases
    case (test_name)
      "": fail("no +test given");
      "registers": begin
        allow_time(600_000_000);
        test_registers();
      end
      "dsp_reset": test_dsp_reset();
      "dsp_reset_short": test_dsp_reset_short();
      "apb_reset": test_apb_reset();
      "apb_reset_slow": test_apb_reset_slow();
      "test_mode": test_test_mode();
      default: test_case(test_name);
    endcase
    finish_bench();
  end

endmodule
