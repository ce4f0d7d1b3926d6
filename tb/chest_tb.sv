// Self-checking top-level testbench of CHEST
module chest_tb;
  // Clock periods and reset lengths come from plusargs, so delays are variables
  /* verilator lint_off ZERODLY */
  timeunit 1ns;
  timeprecision 1ps;

  import chest_tb_pkg::*;

  // Bounds
  localparam int  LATENCY_LIMIT = 24;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int  APB_TIMEOUT_CYCLES = 400;
  localparam int  STATUS_POLL_LIMIT = 100;
  localparam int  ERROR_LIMIT = 10;
  localparam int  DRAIN_CYCLES = 400;
  localparam int  RESET_SETTLE_EDGES = 4;
  localparam int  BUBBLE_CYCLES = 8;
  localparam int  PENDING_LIMIT = 64;
  localparam longint COVBLOCK_CYCLES = 8000;
  localparam longint STALL_PERIOD_CYCLES = 1500;
  localparam longint STALL_LENGTH_CYCLES = 80;
  localparam longint STALL_QUIET_CYCLES = 600;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real RESET_PULSE_NS = 20.0;
  localparam real EDGE_MARGIN_NS = 0.04;

  // Registers used by the bench itself
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LAG1 = 12'h040;
  localparam int          STATUS_CLK_RESET = 17;

  // Run settings
  string       test_name = "";
  string       case_folder = "";
  string       case_root = "";
  int          seed = 0;
  real         clk_period_ns = 0.6779;
  real         clk_half_ns = 0.339;
  real         pclk_offset_ns = 1.237;
  ready_mode_e ready_mode = READY_RANDOM;

  // Cases of the run, played in order in one simulation
  string       case_names[$];
  int          case_index = 0;
  int          case_phase_offsets[$];
  int          case_estimate_ends[$];
  int          case_matrix_ends[$];
  int          phase_offset = 0;
  string       stim_label = "stim.txt";

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [127:0] re_data = '0;
  logic [1:0]   re_carrier = '0;
  logic [9:0]   re_frame = '0;
  logic [6:0]   re_slot = '0;
  logic [3:0]   re_symbol = '0;
  logic         re_first = 1'b0;
  logic         re_last = 1'b0;
  logic         est_valid;
  logic         est_ready = 1'b1;
  logic [127:0] est_data;
  logic [1:0]   est_carrier;
  logic [1:0]   est_coreset;
  logic [3:0]   est_symbol;
  logic [8:0]   est_rb;
  logic [3:0]   est_sc;
  logic         est_last;
  logic         cov_valid;
  logic         cov_ready = 1'b1;
  logic [63:0]  cov_data;
  logic [1:0]   cov_carrier;
  logic [1:0]   cov_coreset;
  logic [1:0]   cov_beat;
  logic         cov_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chest dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_data     (re_data),
    .re_carrier  (re_carrier),
    .re_frame    (re_frame),
    .re_slot     (re_slot),
    .re_symbol   (re_symbol),
    .re_first    (re_first),
    .re_last     (re_last),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_carrier (est_carrier),
    .est_coreset (est_coreset),
    .est_symbol  (est_symbol),
    .est_rb      (est_rb),
    .est_sc      (est_sc),
    .est_last    (est_last),
    .cov_valid   (cov_valid),
    .cov_ready   (cov_ready),
    .cov_data    (cov_data),
    .cov_carrier (cov_carrier),
    .cov_coreset (cov_coreset),
    .cov_beat    (cov_beat),
    .cov_last    (cov_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case contents
  command_t    commands[$];
  async_t      asyncs[$];
  logic [127:0] pilots[$];
  estimate_t   estimates[$];
  covariance_t matrices[$];
  int          stim_phases[$];
  int          estimate_phases[$];
  int          matrix_phases[$];

  // Verdict
  int    errors = 0;
  string first_error = "";
  bit    finished = 1'b0;

  // Progress and phases
  longint cycle = 0;
  longint last_progress_cycle = 0;
  bit     commands_started = 1'b0;
  int     stim_phase = -1;
  int     symbol_phase = -1;
  int     current_line = 0;
  int     async_active = 0;
  int     lanes = 0;

  // Reset window of the clk domain
  int  reset_low_edges = 0;
  int  reset_high_edges = 0;
  int  reset_pulse_edges = 0;
  bit  in_reset = 1'b1;
  bit  reset_taken = 1'b0;
  bit  checks_on = 1'b0;
  bit  rst_fell = 1'b0;
  bit  cut_pending = 1'b0;
  int  cut_phase = -1;

  // Stream monitors
  bit           re_taken = 1'b0;
  longint       re_transfers = 0;
  int           re_held_run = 0;
  int           re_held_max = 0;
  longint       re_held_cycles = 0;
  int           estimate_index = 0;
  int           matrix_index = 0;
  int           estimate_limit = 0;
  int           matrix_limit = 0;
  int           estimates_dropped = 0;
  int           matrices_dropped = 0;
  longint       estimate_transfers = 0;
  longint       matrix_transfers = 0;
  longint       first_estimate_cycle = -1;
  longint       last_estimate_cycle = -1;
  longint       last_est_stall_cycle = -1;
  longint       est_low_cycles = 0;
  longint       cov_low_cycles = 0;
  bit           est_holding = 1'b0;
  logic [149:0] est_held = '0;
  bit           cov_holding = 1'b0;
  logic [70:0]  cov_held = '0;
  int           cov_next_beat = 0;
  logic [3:0]   cov_matrix_context = '0;
  longint       first_cov_valid_cycle = -1;
  int           cov_block_phase = -1;

  // Latency
  pending_symbol_t pending[$];
  bit     group_open = 1'b0;
  int     group_carrier = 0;
  int     group_symbol = 0;
  int     group_position = 0;
  int     latency_checked = 0;
  int     latency_stalled = 0;
  int     latency_ambiguous = 0;
  int     latency_max = 0;

  // Symbols outside the specification
  bit     re_out_of_spec = 1'b0;
  bit     re_may_wait = 1'b0;
  bit     previous_out_of_spec = 1'b0;
  int     latency_unjudged = 0;

  // Back-pressure
  logic [31:0] est_random = '0;
  logic [31:0] cov_random = '0;
  int          est_low_run = 0;
  int          cov_low_run = 0;

  // APB master
  bit          apb_busy = 1'b0;
  bit          apb_done = 1'b0;
  logic [31:0] apb_sampled_rdata = '0;
  logic        apb_sampled_err = 1'b0;
  int          apb_early_errors = 0;
  int          reset_reads[3] = '{0, 0, 0};

  // Reporting

  task automatic finish_run();
    real rate;
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d REs, %0d of %0d estimates and %0d of %0d covariance beats checked, %0d and %0d dropped by resets",
             test_name, cycle, re_transfers, estimate_index - estimates_dropped, estimates.size(),
             matrix_index - matrices_dropped, matrices.size(), estimates_dropped, matrices_dropped);
    $display("back-pressure: est_ready low in %0d and cov_ready low in %0d of %0d cycles",
             est_low_cycles, cov_low_cycles, cycle);
    $display("RE input: re_ready low under an offered RE in %0d cycles, at most %0d in a row", re_held_cycles, re_held_max);
    $display("apb: apb_pslverr high in %0d wait states", apb_early_errors);
    if (reset_reads.sum() > 0)
      $display("reads under reset: %0d with the word, %0d with apb_pslverr, %0d abandoned by presetn",
               reset_reads[0], reset_reads[1], reset_reads[2]);
    $display("latency: %0d symbols checked, max %0d cycles, %0d with est_ready low, %0d not attributable",
             latency_checked, latency_max, latency_stalled, latency_ambiguous);
    if (latency_unjudged > 0)
      $display("latency: %0d symbols outside the specification not judged", latency_unjudged);
    rate = 0.0;
    if (estimate_transfers > 0)
      rate = 1000.0 * estimate_transfers / (last_estimate_cycle - first_estimate_cycle + 1);
    $display("estimates: %0d transfers, %0.2f per 1000 cycles from the first to the last", estimate_transfers, rate);
    if (test_name == "workload") begin
      if (estimate_transfers == 0 || latency_checked == 0)
        report_error("the workload gave no estimate or no latency sample, so its figures are not measured");

      // LANES/4 estimates a cycle with no bubble, allowing a few cycles at the ends
      else if (4 * estimate_transfers < lanes * (last_estimate_cycle - first_estimate_cycle + 1 - BUBBLE_CYCLES))
        report_error($sformatf("throughput %0.2f estimates per 1000 cycles, below %0d for %0d lanes",
                               rate, 250 * lanes, lanes));
      $display("FIGURE est_per_kcycle %0.2f", rate);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish(0);
  endtask

  task automatic report_error(string message);
    string text;
    text = $sformatf("[%0.0f ps, cycle %0d, %s line %0d] %s", $realtime * 1000.0, cycle, stim_label, current_line, message);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s", text);
  endtask

  task automatic fail(string message);
    report_error(message);
    if (errors >= ERROR_LIMIT && !finished)
      finish_run();
  endtask

  task automatic fatal(string message);
    report_error(message);
    finish_run();
  endtask

  task automatic note_progress();
    last_progress_cycle = cycle;
  endtask

  // Case files

  function automatic bit parse_phase_line(words_t words, output int phase);
    phase = 0;
    return words.size() == 2 && words[0] == "phase" && parse_decimal(words[1], phase);
  endfunction

  function automatic command_t empty_command(int line);
    command_t command;
    command.kind = COMMAND_END;
    command.line = line;
    command.addr = '0;
    command.data = '0;
    command.mask = '0;
    command.err = 0;
    command.count = 0;
    command.ns = 0.0;
    command.idle_ns = 0.0;
    command.resets = '0;
    command.carrier = 0;
    command.frame = 0;
    command.slot = 0;
    command.symbol = 0;
    command.nre = 0;
    command.gap = 0;
    command.pilot_base = 0;
    command.async_first = 0;
    command.async_count = 0;
    command.out_of_spec = 1'b0;
    command.open_end = 1'b0;
    return command;
  endfunction

  function automatic async_t empty_async(int line);
    async_t action;
    action.line = line;
    action.index = 0;
    action.is_reset = 1'b0;
    action.resets = '0;
    action.ns = 0.0;
    action.addr = '0;
    action.data = '0;
    action.err = 0;
    return action;
  endfunction

  // pilot subcarriers 1, 5 and 9 among the first nre REs of a symbol
  function automatic int pilot_lines(int nre);
    return 3 * (nre / 12) + (nre % 12 + 2) / 4;
  endfunction

  task automatic load_stim(string path);
    int          file;
    int          line_number;
    string       text;
    words_t      words;
    command_t    command;
    async_t      action;
    int          async_first;
    logic [127:0] wide;
    bit          ok;
    bit          seen_end;
    int          last;
    int          open_line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    async_first = 0;
    seen_end = 1'b0;
    open_line = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      words = split_words(text);
      if (is_comment(words))
        continue;
      if (seen_end) begin
        fatal($sformatf("%s line %0d: command after end", path, line_number));
        return;
      end
      command = empty_command(line_number);
      ok = 1'b0;
      case (words[0])
        "apb": begin
          if (words.size() == 5 && words[1] == "W") begin
            command.kind = COMMAND_WRITE;
            ok = parse_hex(words[2], 3, 1'b0, wide);
            command.addr = wide[11:0];
            ok &= parse_hex(words[3], 8, 1'b0, wide);
            command.data = wide[31:0];
            ok &= parse_err(words[4], command.err);
          end else if (words.size() == 6 && words[1] == "R") begin
            command.kind = COMMAND_READ;
            ok = parse_hex(words[2], 3, 1'b0, wide);
            command.addr = wide[11:0];
            ok &= parse_hex(words[3], 8, 1'b0, wide);
            command.data = wide[31:0];
            ok &= parse_hex(words[4], 8, 1'b0, wide);
            command.mask = wide[31:0];
            ok &= parse_err(words[5], command.err);
          end
        end
        "wait": begin
          command.kind = COMMAND_WAIT;
          ok = words.size() == 2 && parse_decimal(words[1], command.count);
        end
        "sym", "badsym": begin
          command.kind = COMMAND_SYMBOL;
          command.out_of_spec = words[0] == "badsym";
          ok = words.size() == (command.out_of_spec ? 8 : 7);
          if (ok) begin
            ok &= parse_decimal(words[1], command.carrier);
            ok &= parse_decimal(words[2], command.frame);
            ok &= parse_decimal(words[3], command.slot);
            ok &= parse_decimal(words[4], command.symbol);
            ok &= parse_decimal(words[5], command.nre);
            ok &= parse_decimal(words[6], command.gap);
            ok &= command.carrier < 4 && command.frame < 1024 && command.slot < 128 && command.symbol < 14;
            if (command.out_of_spec) begin
              ok &= parse_decimal(words[7], last) && last < 2 && command.nre > 0;
              command.open_end = last == 0;
            end else begin
              ok &= command.nre > 0 && (command.nre % 12 == 0 || command.nre < 12);
            end
          end
          command.pilot_base = pilots.size();
          command.async_first = async_first;
          command.async_count = asyncs.size() - async_first;
          if (ok) begin
            for (int pilot = 0; pilot < pilot_lines(command.nre); pilot++) begin
              if ($fgets(text, file) == 0) begin
                fatal($sformatf("%s line %0d: symbol ends before its %0d pilot lines", path, command.line, pilot_lines(command.nre)));
                return;
              end
              line_number++;
              words = split_words(text);
              if (words.size() != 1 || !parse_hex(words[0], 32, 1'b1, wide)) begin
                fatal($sformatf("%s line %0d: bad pilot line", path, line_number));
                return;
              end
              pilots.push_back(wide);
            end
            for (int index = async_first; index < asyncs.size(); index++)
              if (asyncs[index].index >= command.nre) begin
                fatal($sformatf("%s line %0d: async index %0d beyond the symbol's %0d REs",
                                path, asyncs[index].line, asyncs[index].index, command.nre));
                return;
              end
          end
          async_first = asyncs.size();
          open_line = command.open_end ? command.line : 0;
        end
        "async": begin
          action = empty_async(line_number);
          if (words.size() == 7 && words[2] == "apb" && words[3] == "W") begin
            ok = parse_decimal(words[1], action.index);
            ok &= parse_hex(words[4], 3, 1'b0, wide);
            action.addr = wide[11:0];
            ok &= parse_hex(words[5], 8, 1'b0, wide);
            action.data = wide[31:0];
            ok &= parse_err(words[6], action.err);
          end else if (words.size() == 5 && words[2] == "reset") begin
            action.is_reset = 1'b1;
            ok = parse_decimal(words[1], action.index);
            ok &= parse_reset_name(words[3], action.resets);
            ok &= parse_time(words[4], action.ns);
          end
          if (ok) begin
            asyncs.push_back(action);
            continue;
          end
        end
        "reset": begin
          command.kind = COMMAND_RESET;
          command.idle_ns = 100.0;
          ok = (words.size() == 3 || words.size() == 4) && parse_reset_name(words[1], command.resets);
          ok &= parse_time(words[2], command.ns);
          if (ok && words.size() == 4)
            ok = parse_time(words[3], command.idle_ns);
        end
        "reset_read": begin
          command.kind = COMMAND_RESET_READ;
          ok = words.size() == 5 && parse_reset_name(words[1], command.resets);
          ok &= parse_decimal(words[2], command.count);
          ok &= parse_hex(words[3], 3, 1'b0, wide);
          command.addr = wide[11:0];
          ok &= parse_hex(words[4], 8, 1'b0, wide);
          command.data = wide[31:0];
        end
        "phase": begin
          command.kind = COMMAND_PHASE;
          ok = parse_phase_line(words, command.count);
          command.count += phase_offset;
          if (ok && stim_phases.size() > 0 && command.count <= stim_phases[$])
            ok = 1'b0;
          if (ok)
            stim_phases.push_back(command.count);
        end
        "end": begin
          command.kind = COMMAND_END;
          ok = words.size() == 1;
          seen_end = 1'b1;
        end
        default: ok = 1'b0;
      endcase
      if (!ok) begin
        fatal($sformatf("%s line %0d: cannot parse '%s'", path, line_number, strip_line(text)));
        return;
      end
      commands.push_back(command);
    end
    $fclose(file);
    if (!seen_end)
      fatal($sformatf("%s has no end command", path));
    else if (async_first != asyncs.size())
      fatal($sformatf("%s: async commands with no symbol after them", path));
    else if (open_line > 0)
      fatal($sformatf("%s line %0d: symbol without re_last and no symbol after it", path, open_line));
  endtask

  task automatic load_estimates(string path);
    int           file;
    int           line_number;
    int           phase;
    string        text;
    words_t       words;
    estimate_t    estimate;
    logic [127:0] wide;
    bit           ok;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    phase = phase_offset - 1;
    while ($fgets(text, file) != 0) begin
      line_number++;
      words = split_words(text);
      if (is_comment(words))
        continue;
      if (words[0] == "phase") begin
        ok = parse_phase_line(words, phase);
        phase += phase_offset;
        estimate_phases.push_back(phase);
      end else begin
        estimate = '{default: 0};
        estimate.line = line_number;
        estimate.phase = phase;
        ok = words.size() == 7;
        if (ok) begin
          ok &= parse_decimal(words[0], estimate.carrier);
          ok &= parse_decimal(words[1], estimate.coreset);
          ok &= parse_decimal(words[2], estimate.symbol);
          ok &= parse_decimal(words[3], estimate.rb);
          ok &= parse_decimal(words[4], estimate.sc);
          ok &= parse_decimal(words[5], estimate.last);
          estimate.free = words[6] == "x";
          if (!estimate.free)
            ok &= parse_hex(words[6], 32, 1'b1, wide);
          estimate.data = estimate.free ? '0 : wide;
        end
        estimates.push_back(estimate);
      end
      if (!ok) begin
        fatal($sformatf("%s line %0d: cannot parse '%s'", path, line_number, strip_line(text)));
        return;
      end
    end
    $fclose(file);
  endtask

  task automatic load_matrices(string path);
    int           file;
    int           line_number;
    int           phase;
    string        text;
    words_t       words;
    covariance_t  matrix;
    logic [127:0] wide;
    bit           ok;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    phase = phase_offset - 1;
    while ($fgets(text, file) != 0) begin
      line_number++;
      words = split_words(text);
      if (is_comment(words))
        continue;
      if (words[0] == "phase") begin
        ok = parse_phase_line(words, phase);
        phase += phase_offset;
        matrix_phases.push_back(phase);
      end else begin
        matrix = '{default: 0};
        matrix.line = line_number;
        matrix.phase = phase;
        ok = words.size() == 5;
        if (ok) begin
          ok &= parse_decimal(words[0], matrix.carrier);
          ok &= parse_decimal(words[1], matrix.coreset);
          ok &= parse_decimal(words[2], matrix.beat);
          ok &= parse_decimal(words[3], matrix.last);
          matrix.free = words[4] == "x";
          if (!matrix.free)
            ok &= parse_hex(words[4], 16, 1'b1, wide);
          matrix.data = matrix.free ? '0 : wide[63:0];
        end
        matrices.push_back(matrix);
      end
      if (!ok) begin
        fatal($sformatf("%s line %0d: cannot parse '%s'", path, line_number, strip_line(text)));
        return;
      end
    end
    $fclose(file);
  endtask

  // A later case follows the previous one in the same lists. Its phases are numbered above the previous
  // case's, so that a rst_n pulse never cuts another case's outputs, and a boundary command takes the
  // place of the previous case's end.
  task automatic load_case(string name);
    int first_command;
    int first_pilot;
    int first_estimate;
    int first_matrix;
    int first_phase;
    case_folder = {case_root, "/", name};
    if (commands.size() > 0)
      commands[$].kind = COMMAND_NEXT_CASE;
    first_command = commands.size();
    first_pilot = pilots.size();
    first_estimate = estimates.size();
    first_matrix = matrices.size();
    first_phase = stim_phases.size();
    load_stim({case_folder, "/stim.txt"});
    if (!finished)
      load_estimates({case_folder, "/est.txt"});
    if (!finished)
      load_matrices({case_folder, "/cov.txt"});
    if (finished)
      return;
    if (estimate_phases != stim_phases || matrix_phases != stim_phases)
      fatal("est.txt, cov.txt and stim.txt do not have the same phase lines");
    $display("case %s: %0d commands, %0d pilot REs, %0d estimates, %0d covariance beats, %0d phases",
             case_folder, commands.size() - first_command, pilots.size() - first_pilot,
             estimates.size() - first_estimate, matrices.size() - first_matrix, stim_phases.size() - first_phase);
    case_phase_offsets.push_back(phase_offset);
    case_estimate_ends.push_back(estimates.size());
    case_matrix_ends.push_back(matrices.size());
    if (stim_phases.size() > first_phase)
      phase_offset = stim_phases[$] + 2;
    else
      phase_offset = phase_offset + 1;
  endtask

  task automatic load_cases();
    foreach (case_names[index]) begin
      load_case(case_names[index]);
      if (finished)
        return;
    end
    estimate_limit = case_estimate_ends[0];
    matrix_limit = case_matrix_ends[0];
  endtask

  // Run settings

  function automatic ready_mode_e case_ready_mode(string name);
    case (name)
      "workload", "one_carrier", "idle", "occasions", "short_symbol", "overlap": return READY_NONE;
      "stalls":                                       return READY_STALLS;
      "covblock":                                     return READY_COVBLOCK;
      "wrong_size":                                   return READY_NONE;
      default:                                        return READY_RANDOM;
    endcase
  endfunction

  // +test takes one case or several separated by commas
  task automatic read_settings();
    int start;
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=<case> given");
      return;
    end
    start = 0;
    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name[position] == ",") begin
        if (position == start) begin
          fatal($sformatf("+test=%s names an empty case", test_name));
          return;
        end
        case_names.push_back(test_name.substr(start, position - 1));
        start = position + 1;
      end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.6779;
    if (clk_period_ns < 0.1 || clk_period_ns > 100.0) begin
      fatal($sformatf("+period_ns=%f is out of range", clk_period_ns));
      return;
    end

    // Both half periods are whole picoseconds, so clk edges lie on one grid
    clk_half_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    pclk_offset_ns = (1237 + (seed * 1319) % 5000) / 1000.0;

    ready_mode = case_ready_mode(case_names[0]);
    est_random = next_random(32'h5EED_0001 ^ seed);
    cov_random = next_random(32'h5EED_0002 ^ (seed << 8));
    $display("run %s: seed %0d, clk period %0.4f ns, pclk offset %0.4f ns, back-pressure %s",
             test_name, seed, 2.0 * clk_half_ns, pclk_offset_ns, ready_mode.name());
  endtask

  // Clocks

  task automatic start_clocks();
    fork
      forever begin
        #(clk_half_ns) clk = 1'b1;
        #(clk_half_ns) clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // Move off every clock edge, so an asynchronous reset edge never meets a sampling edge
  task automatic wait_off_grid();
    real now;
    real clk_phase;
    real pclk_phase;
    for (int attempt = 0; attempt < 50; attempt++) begin
      now = $realtime;
      clk_phase = now - clk_half_ns * $floor(now / clk_half_ns);
      pclk_phase = (now - pclk_offset_ns) - (PCLK_PERIOD_NS / 2.0) * $floor((now - pclk_offset_ns) / (PCLK_PERIOD_NS / 2.0));
      if (clk_phase > EDGE_MARGIN_NS && clk_phase < clk_half_ns - EDGE_MARGIN_NS &&
          pclk_phase > EDGE_MARGIN_NS && pclk_phase < PCLK_PERIOD_NS / 2.0 - EDGE_MARGIN_NS)
        return;
      #(EDGE_MARGIN_NS);
    end
  endtask

  task automatic set_reset(logic [1:0] resets, logic level);
    wait_off_grid();
    if ((resets & RESET_CORE) != 0)
      rst_n = level;
    if ((resets & RESET_APB) != 0)
      presetn = level;
  endtask

  task automatic pulse_reset(logic [1:0] resets, real ns);
    set_reset(resets, 1'b0);
    #(ns);
    set_reset(resets, 1'b1);
    note_progress();
  endtask

  // Reset window, phase cut and stream monitors, sampled on the rising clk edge

  // A rst_n pulse cuts the phases up to that of the last symbol offered before it. Outputs listed later in
  // the reset's own phase come from symbols after the reset, which the reset does not touch.
  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    if (commands_started) begin
      cut_pending = 1'b1;
      if (symbol_phase > cut_phase)
        cut_phase = symbol_phase;
    end
  end

  task automatic track_reset();
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_low_edges > 0)
        reset_pulse_edges = reset_low_edges;
      reset_low_edges = 0;
      if (reset_high_edges < 1000000)
        reset_high_edges++;
    end

    // Reset takes effect by the fourth edge and lasts at least two edges past the release
    if (rst_n !== 1'b1 && reset_low_edges >= 4)
      reset_taken = 1'b1;
    in_reset = (rst_n !== 1'b1 && reset_low_edges >= 4) ||
               (rst_n === 1'b1 && reset_pulse_edges >= 4 && reset_high_edges <= 2);
    if (rst_n === 1'b1 && reset_high_edges == 3 && reset_pulse_edges >= 4)
      checks_on = 1'b1;

    if (in_reset && (re_ready !== 1'b0 || est_valid !== 1'b0 || cov_valid !== 1'b0))
      fail($sformatf("re_ready %b, est_valid %b, cov_valid %b while the clk domain is in reset",
                     re_ready, est_valid, cov_valid));

    if (reset_high_edges == 1 && cut_pending)
      apply_cut();
  endtask

  // Drop what a rst_n pulse cut short, and restart every stream tracker
  task automatic apply_cut();
    while (estimate_index < estimates.size() && estimates[estimate_index].phase <= cut_phase) begin
      estimate_index++;
      estimates_dropped++;
    end
    while (matrix_index < matrices.size() && matrices[matrix_index].phase <= cut_phase) begin
      matrix_index++;
      matrices_dropped++;
    end
    cut_pending = 1'b0;
    pending.delete();
    group_open = 1'b0;
    cov_next_beat = 0;
    est_holding = 1'b0;
    cov_holding = 1'b0;
  endtask

  task automatic push_pending(pending_symbol_t entry);
    pending.push_back(entry);
    if (pending.size() > PENDING_LIMIT)
      void'(pending.pop_front());
  endtask

  task automatic monitor_re();
    pending_symbol_t entry;
    re_taken = re_valid === 1'b1 && re_ready === 1'b1;
    if (checks_on && $isunknown(re_ready))
      fail("re_ready is unknown");
    // Only the last RE of a symbol may meet re_ready low, apart from a few edges around a reset. A symbol outside
    // the specification may be held anywhere. The block completes it while the next RE waits, or the one after
    // that when the next symbol's first RE ended it.
    if (checks_on && re_valid === 1'b1 && re_ready === 1'b0 && re_last !== 1'b1 && rst_n === 1'b1 &&
        !re_may_wait && reset_high_edges > RESET_SETTLE_EDGES)
      fail("re_ready low on an RE that is not the last of its symbol");
    if (re_valid === 1'b1 && !re_taken && !in_reset) begin
      re_held_cycles++;
      re_held_run++;
      if (re_held_run > re_held_max)
        re_held_max = re_held_run;
    end else begin
      re_held_run = 0;
    end
    if (!re_taken)
      return;
    re_transfers++;
    note_progress();
    if (in_reset)
      fail("RE transferred while the clk domain is in reset");

    // A symbol outside the specification may end before re_last, or without it, so it is pending from its first RE
    if (re_out_of_spec ? re_first === 1'b1 : re_last === 1'b1) begin
      entry.carrier = int'(re_carrier);
      entry.symbol = int'(re_symbol);
      entry.cycle = cycle;
      entry.judged = !re_out_of_spec;
      push_pending(entry);
    end
  endtask

  task automatic check_estimate();
    estimate_t expected;
    if (estimate_index >= estimate_limit) begin
      fail($sformatf("unexpected estimate: carrier %0d coreset %0d symbol %0d rb %0d sc %0d last %0d data %h",
                     est_carrier, est_coreset, est_symbol, est_rb, est_sc, est_last, est_data));
      return;
    end
    expected = estimates[estimate_index];
    estimate_index++;
    if (est_carrier !== 2'(expected.carrier) || est_coreset !== 2'(expected.coreset) ||
        est_symbol !== 4'(expected.symbol) || est_rb !== 9'(expected.rb) || est_sc !== 4'(expected.sc) ||
        est_last !== 1'(expected.last) || (!expected.free && est_data !== expected.data))
      fail($sformatf("estimate mismatch at est.txt line %0d: got %0d %0d %0d %0d %0d %0d %h, expected %0d %0d %0d %0d %0d %0d %s",
                     expected.line, est_carrier, est_coreset, est_symbol, est_rb, est_sc, est_last, est_data,
                     expected.carrier, expected.coreset, expected.symbol, expected.rb, expected.sc, expected.last,
                     expected.free ? "x" : $sformatf("%h", expected.data)));
  endtask

  // A new symbol starts where carrier or symbol change or the position stops ascending
  task automatic track_latency();
    int position;
    int candidates;
    int oldest_candidate;
    int latency;
    pending_symbol_t entry;
    position = 12 * int'(est_rb) + int'(est_sc);
    if (!group_open || int'(est_carrier) != group_carrier || int'(est_symbol) != group_symbol ||
        position <= group_position) begin
      group_open = 1'b1;
      group_carrier = int'(est_carrier);
      group_symbol = int'(est_symbol);
      candidates = 0;
      oldest_candidate = -1;
      foreach (pending[index])
        if (pending[index].carrier == group_carrier && pending[index].symbol == group_symbol) begin
          candidates++;
          if (oldest_candidate < 0)
            oldest_candidate = index;
        end
      if (candidates == 0) begin
        fail($sformatf("estimates of carrier %0d symbol %0d before that symbol's last RE", group_carrier, group_symbol));
      end else begin
        entry = pending[oldest_candidate];
        for (int index = 0; index <= oldest_candidate; index++)
          void'(pending.pop_front());
        latency = int'(cycle - entry.cycle);

        // With two pending symbols of the same carrier and symbol number the estimates may belong to either, so
        // their latency is not judged
        if (candidates > 1) begin
          latency_ambiguous++;
        end else if (!entry.judged) begin
          latency_unjudged++;
        end else if (last_est_stall_cycle >= entry.cycle) begin
          latency_stalled++;
        end else begin
          latency_checked++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency of carrier %0d symbol %0d is %0d cycles with est_ready high, limit %0d",
                           group_carrier, group_symbol, latency, LATENCY_LIMIT));
        end
      end
    end
    group_position = position;
  endtask

  task automatic monitor_est();
    bit est_taken;
    if (est_ready !== 1'b1) begin
      last_est_stall_cycle = cycle;
      est_low_cycles++;
    end
    if (checks_on && $isunknown(est_valid))
      fail("est_valid is unknown");
    est_taken = est_valid === 1'b1 && est_ready === 1'b1;

    if (est_holding && rst_n === 1'b1 && !rst_fell) begin
      if (est_valid !== 1'b1)
        fail("est_valid fell while est_ready was low");
      else if ({est_data, est_carrier, est_coreset, est_symbol, est_rb, est_sc, est_last} !== est_held)
        fail("est_* changed while est_valid was high and est_ready low");
    end
    est_holding = checks_on && est_valid === 1'b1 && est_ready !== 1'b1;
    est_held = {est_data, est_carrier, est_coreset, est_symbol, est_rb, est_sc, est_last};

    if (!est_taken)
      return;
    estimate_transfers++;
    note_progress();
    if (first_estimate_cycle < 0)
      first_estimate_cycle = cycle;
    last_estimate_cycle = cycle;
    if (in_reset)
      fail("estimate transferred while the clk domain is in reset");
    check_estimate();
    track_latency();
  endtask

  task automatic check_matrix();
    covariance_t expected;
    if (matrix_index >= matrix_limit) begin
      fail($sformatf("unexpected covariance beat: carrier %0d coreset %0d beat %0d last %0d data %h",
                     cov_carrier, cov_coreset, cov_beat, cov_last, cov_data));
      return;
    end
    expected = matrices[matrix_index];
    matrix_index++;
    if (cov_carrier !== 2'(expected.carrier) || cov_coreset !== 2'(expected.coreset) ||
        cov_beat !== 2'(expected.beat) || cov_last !== 1'(expected.last) || (!expected.free && cov_data !== expected.data))
      fail($sformatf("covariance mismatch at cov.txt line %0d: got %0d %0d %0d %0d %h, expected %0d %0d %0d %0d %s",
                     expected.line, cov_carrier, cov_coreset, cov_beat, cov_last, cov_data,
                     expected.carrier, expected.coreset, expected.beat, expected.last,
                     expected.free ? "x" : $sformatf("%h", expected.data)));
  endtask

  task automatic monitor_cov();
    bit cov_taken;
    if (checks_on && $isunknown(cov_valid))
      fail("cov_valid is unknown");
    // The covblock run holds cov_ready low from the first cov_valid of each phase
    if (cov_block_phase != stim_phase && checks_on && cov_valid === 1'b1) begin
      first_cov_valid_cycle = cycle;
      cov_block_phase = stim_phase;
    end
    cov_taken = cov_valid === 1'b1 && cov_ready === 1'b1;
    if (cov_ready !== 1'b1)
      cov_low_cycles++;

    if (cov_holding && rst_n === 1'b1 && !rst_fell) begin
      if (cov_valid !== 1'b1)
        fail("cov_valid fell while cov_ready was low");
      else if ({cov_data, cov_carrier, cov_coreset, cov_beat, cov_last} !== cov_held)
        fail("cov_* changed while cov_valid was high and cov_ready low");
    end
    cov_holding = checks_on && cov_valid === 1'b1 && cov_ready !== 1'b1;
    cov_held = {cov_data, cov_carrier, cov_coreset, cov_beat, cov_last};

    if (!cov_taken) begin
      if (cov_next_beat != 0 && checks_on && rst_n === 1'b1 && !rst_fell && cov_valid !== 1'b1)
        fail($sformatf("cov_valid fell before beat %0d of the matrix", cov_next_beat));
      return;
    end
    matrix_transfers++;
    note_progress();
    if (in_reset)
      fail("covariance beat transferred while the clk domain is in reset");
    if (int'(cov_beat) != cov_next_beat)
      fail($sformatf("covariance beat %0d where beat %0d was due", cov_beat, cov_next_beat));
    if (cov_last !== (cov_beat == 2'd3))
      fail($sformatf("cov_last %b on beat %0d", cov_last, cov_beat));
    if (cov_beat == 2'd0)
      cov_matrix_context = {cov_carrier, cov_coreset};
    else if ({cov_carrier, cov_coreset} !== cov_matrix_context)
      fail("carrier or coreset changed within a covariance matrix");
    cov_next_beat = (int'(cov_beat) + 1) % 4;
    check_matrix();
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;
      track_reset();

      // The ports are undefined from power-up until the first reset takes effect
      if (reset_taken) begin
        monitor_re();
        monitor_est();
        monitor_cov();
      end
      rst_fell = 1'b0;
      if (commands_started && cycle - last_progress_cycle > WATCHDOG_CYCLES)
        fatal($sformatf("watchdog: nothing moved for %0d cycles, %0d of %0d estimates and %0d of %0d covariance beats seen",
                        WATCHDOG_CYCLES, estimate_index, estimates.size(), matrix_index, matrices.size()));
    end
  end

  // Back-pressure, driven on the falling edge

  // Random ready is low in runs of 1 to 8 cycles, about a quarter of the time. It stays high through about one
  // 512-cycle window in three, and after each stall of the stalls run, so that latency is also measured there.
  // The draws are written out for each stream because a function with inout arguments did not update
  // these variables in Verilator 5.046.
  bit est_draw = 1'b1;
  bit cov_draw = 1'b1;
  bit quiet_window = 1'b0;
  longint stall_phase = 0;

  always @(negedge clk) begin
    est_random = next_random(est_random);
    if (est_low_run > 0) begin
      est_low_run--;
      est_draw = 1'b0;
    end else if (est_random[3:0] == 4'd0) begin
      est_low_run = int'(est_random[6:4]);
      est_draw = 1'b0;
    end else begin
      est_draw = 1'b1;
    end

    cov_random = next_random(cov_random);
    if (cov_low_run > 0) begin
      cov_low_run--;
      cov_draw = 1'b0;
    end else if (cov_random[3:0] == 4'd0) begin
      cov_low_run = int'(cov_random[6:4]);
      cov_draw = 1'b0;
    end else begin
      cov_draw = 1'b1;
    end

    if (cycle % 512 == 0)
      quiet_window = est_random[11:8] < 4'd5;
    stall_phase = first_estimate_cycle < 0 ? STALL_PERIOD_CYCLES : (cycle - first_estimate_cycle) % STALL_PERIOD_CYCLES;

    case (ready_mode)
      READY_RANDOM: begin
        est_ready <= est_draw || quiet_window;
        cov_ready <= cov_draw;
      end
      READY_STALLS: begin
        if (stall_phase < STALL_LENGTH_CYCLES)
          est_ready <= 1'b0;
        else
          est_ready <= est_draw || stall_phase < STALL_QUIET_CYCLES;
        cov_ready <= cov_draw;
      end
      READY_COVBLOCK: begin
        est_ready <= 1'b1;
        cov_ready <= first_cov_valid_cycle >= 0 && cycle - first_cov_valid_cycle >= COVBLOCK_CYCLES;
      end
      default: begin
        est_ready <= 1'b1;
        cov_ready <= 1'b1;
      end
    endcase
  end

  // The APB master drives on the falling pclk edge and takes what the rising edge sampled. APB3 reads
  // apb_pslverr only in the cycle with apb_pready, so a wait state with apb_pslverr high is only counted.

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if ($isunknown(apb_pready)) begin
        fail("apb_pready is unknown in an access phase");
      end else if (apb_pready === 1'b1) begin
        apb_done = 1'b1;
        apb_sampled_rdata = apb_prdata;
        apb_sampled_err = apb_pslverr;
        if ($isunknown(apb_pslverr))
          fail("apb_pslverr is unknown when apb_pready is high");
      end else if (apb_pslverr === 1'b1) begin
        apb_early_errors++;
      end
    end
  end

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  // start_now begins the setup phase at once instead of at the next falling pclk edge
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit start_now,
                            output logic [31:0] rdata, output bit err, output bit abandoned);
    int waited;
    rdata = '0;
    err = 1'b0;
    abandoned = 1'b0;
    wait (!apb_busy);
    apb_busy = 1'b1;
    if (presetn !== 1'b1) begin
      wait (presetn === 1'b1);
      start_now = 1'b0;
    end
    if (!start_now)
      @(negedge pclk);
    apb_done = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      abandoned = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_done) begin
          rdata = apb_sampled_rdata;
          err = apb_sampled_err;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d pclk cycles", access_name(write), addr, waited));
          abandoned = 1'b1;
          break;
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done = 1'b0;
    apb_busy = 1'b0;
    note_progress();
  endtask

  // One access with its outcome checked
  task automatic apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [31:0] mask, input int err, input bit start_now, input string origin);
    logic [31:0] rdata;
    bit          got_err;
    bit          abandoned;
    apb_access(write, addr, data, start_now, rdata, got_err, abandoned);
    if (abandoned)
      return;
    if (err != ERR_EITHER && int'(got_err) != err)
      fail($sformatf("%s: APB %s of 0x%03h completed with apb_pslverr %0d, expected %0d",
                     origin, access_name(write), addr, got_err, err));
    if (!write && (rdata & mask) !== (data & mask))
      fail($sformatf("%s: APB read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     origin, addr, rdata, data, mask));
  endtask

  // Poll STATUS until the clk domain is out of reset, so that the caller's next access lands in the first cycle after it
  task automatic wait_clk_domain_ready(string origin);
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, poll > 0, rdata, err, abandoned);
      if (!abandoned && err)
        fail($sformatf("%s: STATUS read completed with apb_pslverr", origin));
      if (!abandoned && rdata[STATUS_CLK_RESET] === 1'b0)
        return;
    end
    fatal($sformatf("%s: STATUS[17] still shows the clk domain in reset after %0d reads", origin, STATUS_POLL_LIMIT));
  endtask

  task automatic read_identity();
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    apb_access(1'b0, ADDR_ID, '0, 1'b0, rdata, err, abandoned);
    if (abandoned || err || rdata[31:8] !== 24'h4345_01) begin
      fail($sformatf("ID read gave 0x%08h, pslverr %0d", rdata, err));
      return;
    end
    lanes = int'(rdata[7:0]);
    if (lanes < 2 || lanes > 5)
      fail($sformatf("ID gives %0d lanes, outside 2 to 5", lanes));
  endtask

  // A read that ends with the word and no error, or with apb_pslverr and 0, whatever the reset pulse
  // that starts the given number of picoseconds into its setup phase
  task automatic read_under_reset(command_t command, string origin);
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    fork
      apb_access(1'b0, command.addr, '0, 1'b0, rdata, err, abandoned);
      begin
        wait (apb_psel === 1'b1);
        #(command.count / 1000.0);
        pulse_reset(command.resets, RESET_PULSE_NS);
      end
    join
    if (abandoned) begin
      reset_reads[2]++;
      if ((command.resets & RESET_APB) == 0)
        fail($sformatf("%s: read of 0x%03h did not complete", origin, command.addr));
    end else if (err) begin
      reset_reads[1]++;
      if (rdata !== 32'h0)
        fail($sformatf("%s: read of 0x%03h completed with apb_pslverr and 0x%08h", origin, command.addr, rdata));
    end else begin
      reset_reads[0]++;
      if (rdata !== command.data)
        fail($sformatf("%s: read of 0x%03h completed without apb_pslverr but gave 0x%08h, expected 0x%08h",
                       origin, command.addr, rdata, command.data));
    end
    wait_clk_domain_ready(origin);
  endtask

  // Stimulus, driven on the falling clk edge so that no input moves on a sampling edge

  task automatic start_async(async_t action);
    fork
      begin
        async_active++;
        if (action.is_reset)
          pulse_reset(action.resets, action.ns);
        else
          apb_expect(1'b1, action.addr, action.data, '0, action.err, 1'b0,
                     $sformatf("stim.txt line %0d", action.line));
        async_active--;
      end
    join_none
  endtask

  task automatic drive_symbol(command_t command);
    int sc;
    for (int index = 0; index < command.nre; index++) begin
      sc = index % 12;
      re_valid = 1'b1;
      if (sc == 1 || sc == 5 || sc == 9)
        re_data = pilots[command.pilot_base + 3 * (index / 12) + sc / 4];
      else
        re_data = filler_word(command.carrier, command.symbol, index);
      re_first = index == 0;
      re_last = index == command.nre - 1 && !command.open_end;
      re_out_of_spec = command.out_of_spec;
      re_may_wait = command.out_of_spec || (index < 2 && previous_out_of_spec);
      re_carrier = 2'(command.carrier);
      re_frame = 10'(command.frame);
      re_slot = 7'(command.slot);
      re_symbol = 4'(command.symbol);
      for (int action = command.async_first; action < command.async_first + command.async_count; action++)
        if (asyncs[action].index == index)
          start_async(asyncs[action]);
      do
        @(negedge clk);
      while (!re_taken);
      if (command.gap > 0) begin
        re_valid = 1'b0;
        repeat (command.gap)
          @(negedge clk);
      end
    end
    re_valid = 1'b0;
    re_first = 1'b0;
    re_last = 1'b0;
    re_may_wait = 1'b0;
    previous_out_of_spec = command.out_of_spec;
  endtask

  task automatic wait_for_outputs();
    while (estimate_index < estimate_limit || matrix_index < matrix_limit || async_active > 0 ||
           apb_busy || cut_pending)
      @(negedge clk);

    // Anything that leaves now is an extra transfer
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      note_progress();
    end
  endtask

  // Symbols follow each other with no bubble. Back-to-back register commands, and one right after a
  // reset with no idle time, start in the next pclk cycle.
  task automatic execute_commands();
    bit start_now;
    bit on_clk_edge;
    commands_started = 1'b1;
    start_now = 1'b0;
    on_clk_edge = 1'b0;
    note_progress();
    foreach (commands[index]) begin
      current_line = commands[index].line;
      note_progress();
      if (!on_clk_edge && commands[index].kind inside {COMMAND_WAIT, COMMAND_SYMBOL, COMMAND_END, COMMAND_NEXT_CASE}) begin
        @(negedge clk);
        on_clk_edge = 1'b1;
      end
      case (commands[index].kind)
        COMMAND_WRITE, COMMAND_READ: begin
          re_valid = 1'b0;
          apb_expect(commands[index].kind == COMMAND_WRITE, commands[index].addr, commands[index].data,
                     commands[index].kind == COMMAND_WRITE ? 32'h0 : commands[index].mask,
                     commands[index].err, start_now, $sformatf("stim.txt line %0d", commands[index].line));
          start_now = 1'b1;
          on_clk_edge = 1'b0;
        end
        COMMAND_WAIT: begin
          re_valid = 1'b0;
          repeat (commands[index].count) begin
            @(negedge clk);
            note_progress();
          end
          start_now = 1'b0;
        end
        COMMAND_SYMBOL: begin
          symbol_phase = stim_phase;
          drive_symbol(commands[index]);
          start_now = 1'b0;
        end
        COMMAND_RESET: begin
          re_valid = 1'b0;
          pulse_reset(commands[index].resets, commands[index].ns);
          #(commands[index].idle_ns);
          start_now = commands[index].idle_ns == 0.0;
          on_clk_edge = 1'b0;
        end
        COMMAND_RESET_READ: begin
          re_valid = 1'b0;
          read_under_reset(commands[index], $sformatf("stim.txt line %0d", commands[index].line));
          start_now = 1'b1;
          on_clk_edge = 1'b0;
        end
        COMMAND_PHASE:
          stim_phase = commands[index].count;
        COMMAND_END: begin
          wait_for_outputs();
          return;
        end
        COMMAND_NEXT_CASE: begin
          wait_for_outputs();
          if (case_names[case_index] == "resets")
            reset_sweep();
          start_case(case_index + 1);
          start_now = 1'b0;
          on_clk_edge = 1'b0;
        end
        default:
          fatal("unknown command");
      endcase
    end
  endtask

  // Resets landing in every cycle of a register access that crosses into the clk domain

  task automatic sweep_core_reset(int length);
    logic [31:0] pattern;
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    string       origin;
    for (int offset = 0; offset <= length + 2; offset++) begin
      origin = $sformatf("rst_n sweep, offset %0d", offset);
      pattern = {8'hA5, 8'(offset), 8'h3C, ~8'(offset)};
      apb_expect(1'b1, ADDR_LAG1, pattern, '0, 0, 1'b0, origin);
      fork
        apb_access(1'b0, ADDR_LAG1, '0, 1'b0, rdata, err, abandoned);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset)
            @(negedge clk);
          pulse_reset(RESET_CORE, RESET_PULSE_NS);
        end
      join
      if (abandoned)
        fail($sformatf("%s: access did not complete", origin));
      else if (!err && rdata !== pattern)
        fail($sformatf("%s: read completed without apb_pslverr but gave 0x%08h, expected 0x%08h", origin, rdata, pattern));
      else if (offset == 0 && !err)
        fail($sformatf("%s: rst_n asserted at the start of the access and it completed without apb_pslverr", origin));

      // First access after the clk domain leaves reset, then a write and read back
      wait_clk_domain_ready(origin);
      apb_expect(1'b0, ADDR_LAG1, 32'h0, '1, 0, 1'b1, {origin, ", first access after reset"});
      apb_expect(1'b1, ADDR_LAG1, ~pattern, '0, 0, 1'b1, origin);
      apb_expect(1'b0, ADDR_LAG1, ~pattern, '1, 0, 1'b1, origin);
    end
  endtask

  task automatic sweep_apb_reset(int length);
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    string       origin;
    apb_access(1'b0, ADDR_LAG1, '0, 1'b0, previous, err, abandoned);
    for (int offset = 0; offset <= length + 2; offset++) begin
      origin = $sformatf("presetn sweep, offset %0d", offset);
      pattern = {8'h5A, ~8'(offset), 8'hC3, 8'(offset)};
      fork
        apb_access(1'b1, ADDR_LAG1, pattern, 1'b0, rdata, err, abandoned);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset)
            @(negedge clk);
          set_reset(RESET_APB, 1'b0);
          #(RESET_PULSE_NS);
          @(negedge pclk);
          set_reset(RESET_APB, 1'b1);
        end
      join
      if (!abandoned && err)
        fail($sformatf("%s: LAG1 write completed with apb_pslverr", origin));

      // Access in the first pclk cycle after the release. A write cut short by presetn may or may not have landed.
      begin
        logic [31:0] written;
        bit          write_lost;
        written = pattern;
        write_lost = abandoned;
        apb_access(1'b0, ADDR_LAG1, '0, 1'b1, rdata, err, abandoned);
        if (abandoned || err)
          fail($sformatf("%s: first access after presetn did not complete cleanly", origin));
        else if (rdata !== written && !(write_lost && rdata === previous))
          fail($sformatf("%s: LAG1 reads 0x%08h after the write of 0x%08h", origin, rdata, written));
      end
      apb_expect(1'b0, ADDR_ID, {24'h4345_01, 8'(lanes)}, '1, 0, 1'b1, origin);
      apb_expect(1'b1, ADDR_LAG1, pattern, '0, 0, 1'b1, origin);
      apb_expect(1'b0, ADDR_LAG1, pattern, '1, 0, 1'b1, origin);
      previous = pattern;
    end
  endtask

  task automatic sweep_both_resets(int length);
    logic [31:0] pattern;
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    string       origin;
    for (int step = 0; step < 3; step++) begin
      origin = $sformatf("rst_n and presetn together, offset %0d", step * length / 2);
      pattern = {8'h69, 8'(step), 16'h0F1E};
      apb_expect(1'b1, ADDR_LAG1, pattern, '0, 0, 1'b0, origin);
      fork
        apb_access(1'b0, ADDR_LAG1, '0, 1'b0, rdata, err, abandoned);
        begin
          wait (apb_psel === 1'b1);
          repeat (step * length / 2)
            @(negedge clk);
          set_reset(RESET_CORE, 1'b0);
          set_reset(RESET_APB, 1'b0);
          #(RESET_PULSE_NS);
          set_reset(RESET_CORE, 1'b1);
          @(negedge pclk);
          set_reset(RESET_APB, 1'b1);
        end
      join
      if (!abandoned && !err && rdata !== pattern)
        fail($sformatf("%s: read completed without apb_pslverr but gave 0x%08h", origin, rdata));
      apb_expect(1'b0, ADDR_ID, {24'h4345_01, 8'(lanes)}, '1, 0, 1'b1, origin);
      wait_clk_domain_ready(origin);
      apb_expect(1'b0, ADDR_LAG1, 32'h0, '1, 0, 1'b1, {origin, ", first access after reset"});
      apb_expect(1'b1, ADDR_LAG1, ~pattern, '0, 0, 1'b1, origin);
      apb_expect(1'b0, ADDR_LAG1, ~pattern, '1, 0, 1'b1, origin);
    end
  endtask

  task automatic reset_sweep();
    logic [31:0] rdata;
    bit          err;
    bit          abandoned;
    longint      start_cycle;
    int          length;

    current_line = 0;

    // Clean start, every context idle
    pulse_reset(RESET_CORE, RESET_PULSE_NS);
    wait_clk_domain_ready("reset sweep");
    apb_expect(1'b1, ADDR_LAG1, 32'h1234_5678, '0, 0, 1'b0, "reset sweep");
    start_cycle = cycle;
    apb_expect(1'b0, ADDR_LAG1, 32'h1234_5678, '1, 0, 1'b0, "reset sweep");
    length = int'(cycle - start_cycle);

    // Access that starts while the clk domain is in reset
    set_reset(RESET_CORE, 1'b0);
    repeat (8)
      @(negedge clk);
    apb_access(1'b0, ADDR_LAG1, '0, 1'b0, rdata, err, abandoned);
    if (abandoned || !err || rdata !== 32'h0)
      fail($sformatf("read during rst_n: pslverr %0d, data 0x%08h, expected pslverr and 0", err, rdata));
    #(RESET_PULSE_NS);
    set_reset(RESET_CORE, 1'b1);
    wait_clk_domain_ready("read during rst_n");
    apb_expect(1'b0, ADDR_LAG1, 32'h0, '1, 0, 1'b1, "read during rst_n, first access after reset");

    sweep_core_reset(length);
    sweep_apb_reset(length);
    sweep_both_resets(length);
    $display("reset sweep: rst_n, presetn and both over %0d clk cycle offsets of a %0d-cycle access", length + 3, length);
  endtask

  // Power-on reset of both domains, released apart
  task automatic power_on_reset();
    #40.0;
    set_reset(RESET_APB, 1'b1);
    #3.3;
    set_reset(RESET_CORE, 1'b1);
    repeat (10)
      @(negedge clk);
    wait_clk_domain_ready("power-on reset");
    read_identity();
    @(negedge clk);
  endtask

  function automatic void announce_case();
    if (case_names.size() > 1)
      $display("case %0d of %0d, %s: starts at cycle %0d, back-pressure %s",
               case_index + 1, case_names.size(), case_names[case_index], cycle, ready_mode.name());
  endfunction

  // Next case from the same state as a new run, apart from the run's seed and counters
  task automatic start_case(int index);
    case_index = index;
    ready_mode = case_ready_mode(case_names[index]);
    stim_label = {case_names[index], " stim.txt"};
    set_reset(RESET_CORE | RESET_APB, 1'b0);
    power_on_reset();
    stim_phase = case_phase_offsets[index] - 1;
    symbol_phase = stim_phase;
    estimate_limit = case_estimate_ends[index];
    matrix_limit = case_matrix_ends[index];
    announce_case();
  endtask

  // Main sequence

  initial begin
    read_settings();
    if (!finished)
      load_cases();
    if (!finished) begin
      start_clocks();
      if (case_names.size() > 1)
        stim_label = {case_names[0], " stim.txt"};
      power_on_reset();
      announce_case();

      execute_commands();
      if (case_names[case_index] == "resets")
        reset_sweep();
      finish_run();
    end
  end

endmodule
