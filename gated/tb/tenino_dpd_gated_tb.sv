`timescale 1ns / 1ps

module tenino_dpd_gated_tb;

  import tenino_dpd_pkg::*;
  import dpd_tb_pkg::*;

  // ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic [15:0] drv_in_i = '0;
  logic [15:0] drv_in_q = '0;
  logic drv_in_valid = 1'b0;
  logic drv_in_gate = 1'b0;
  logic [15:0] fb_fwd_i = '0;
  logic [15:0] fb_fwd_q = '0;
  logic [15:0] fb_rfl_i = '0;
  logic [15:0] fb_rfl_q = '0;
  logic fb_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [15:0] drv_out_i;
  wire [15:0] drv_out_q;
  wire drv_out_valid;
  wire drv_out_gate;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  tenino_dpd dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .drv_in_i      (drv_in_i),
    .drv_in_q      (drv_in_q),
    .drv_in_valid  (drv_in_valid),
    .drv_in_gate   (drv_in_gate),
    .drv_out_i     (drv_out_i),
    .drv_out_q     (drv_out_q),
    .drv_out_valid (drv_out_valid),
    .drv_out_gate  (drv_out_gate),
    .fb_fwd_i      (fb_fwd_i),
    .fb_fwd_q      (fb_fwd_q),
    .fb_rfl_i      (fb_rfl_i),
    .fb_rfl_q      (fb_rfl_q),
    .fb_valid      (fb_valid),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  real core_period = 8.695;
  real pclk_period = 20.0;
  real pclk_phase = 3.1;
  string test_name = "";
  int unsigned rng_state = 32'h1d87_2b41;
  int errors = 0;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  longint core_edge = 0;
  longint pclk_edge = 0;

  always @(posedge clk_core) core_edge = core_edge + 1;
  always @(posedge pclk) pclk_edge = pclk_edge + 1;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at %0.3f ns, clk_core cycle %0d: %s", $realtime, core_edge, msg);
  endfunction

  function automatic void note(string step);
    $display("%0.1f ns, clk_core cycle %0d: %s", $realtime, core_edge, step);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic at_quarter_core();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  // apb master
  // The bus changes and pready is sampled at falling edges of pclk, clear of the slave's rising edges.
  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : rand32();
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 4000) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("APB access to %h hangs", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    apb(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0) fail($sformatf("read of %h ends with pslverr", addr));
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic err;
    apb(1'b1, addr, data, unused, err);
    if (err !== 1'b0) fail($sformatf("write of %h to %h ends with pslverr", data, addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    logic err;
    for (int n = 0; n < 40; n++) begin
      apb(1'b0, ADDR_BRIDGE, 32'd0, data, err);
      if (err === 1'b0 && data === 32'd1) return;
    end
    fail({what, ": CORE_READY does not return"});
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_cycles,
                             input string what, output logic [31:0] status);
    longint limit;
    limit = core_edge + max_cycles;
    forever begin
      read_reg(ADDR_STATUS, status);
      if ((status & mask) === value) return;
      if (core_edge > limit) begin
        fail($sformatf("%s not reached in %0d cycles, STATUS %h", what, max_cycles, status));
        return;
      end
      wait_core(64);
    end
  endtask

  // read data monitor
  // The slave loads prdata only at the edge that raises pready, and presetn clears it, so any other change is a fault.
  logic [31:0] last_prdata = '0;
  bit prdata_watch = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(negedge presetn) apb_reset_seen = 1'b1;

  always @(negedge pclk) begin
    if (prdata_watch && !apb_reset_seen && apb_prdata !== last_prdata && apb_pready !== 1'b1) begin
      fail($sformatf("apb_prdata changes from %h to %h without apb_pready", last_prdata, apb_prdata));
    end
    last_prdata = apb_prdata;
    apb_reset_seen = !presetn;
  end

  // capture stimulus
  bit stimulus_on = 1'b0;

  always @(negedge clk_core) begin
    if (stimulus_on) begin
      drv_in_i = 16'(rand_below(24001) - 12000);
      drv_in_q = 16'(rand_below(24001) - 12000);
      drv_in_valid = 1'b1;
      drv_in_gate = 1'b1;
      fb_fwd_i = 16'(rand_below(20001) - 10000);
      fb_fwd_q = 16'(rand_below(20001) - 10000);
      fb_rfl_i = 16'(rand_below(4001) - 2000);
      fb_rfl_q = 16'(rand_below(4001) - 2000);
      fb_valid = 1'b1;
    end else begin
      drv_in_i = '0;
      drv_in_q = '0;
      drv_in_valid = 1'b0;
      drv_in_gate = 1'b0;
      fb_fwd_i = '0;
      fb_fwd_q = '0;
      fb_rfl_i = '0;
      fb_rfl_q = '0;
      fb_valid = 1'b0;
    end
  end

  task automatic capture(input string what);
    logic [31:0] status;
    write_reg(ADDR_CAPSTRT, 32'd8);
    write_reg(ADDR_FBDELAY, 32'd3);
    write_reg(ADDR_COMMAND, CMD_ARM);
    stimulus_on = 1'b1;
    wait_core(600);
    stimulus_on = 1'b0;
    wait_status(ST_CAPTURE, ST_CAP_GOOD, 4000, {what, ": good capture"}, status);
  endtask

  // fits from fixed coefficients
  logic [23:0] start_i [K];
  logic [23:0] start_q [K];
  logic [31:0] result_i [K];
  logic [31:0] result_q [K];

  task automatic start_coefs();
    for (int j = 0; j < K; j++) begin
      start_i[j] = (j == 0) ? 24'h10_0000 : 24'(rand_below(32'h2_0001) - 32'h1_0000);
      start_q[j] = 24'(rand_below(32'h2_0001) - 32'h1_0000);
    end
  endtask

  task automatic write_start_coefs();
    for (int j = 0; j < K; j++) begin
      write_reg(ADDR_COEF + 16'(8 * j), {8'd0, start_i[j]});
      write_reg(ADDR_COEF + 16'(8 * j + 4), {8'd0, start_q[j]});
    end
  endtask

  task automatic start_fit(input string what);
    logic [31:0] status;
    write_start_coefs();
    write_reg(ADDR_COMMAND, CMD_FIT);
    read_reg(ADDR_STATUS, status);
    if ((status & ST_FIT_BUSY) === 0) fail($sformatf("%s: FIT not accepted, STATUS %h", what, status));
  endtask

  task automatic fit_done(output bit done);
    logic [31:0] status;
    read_reg(ADDR_STATUS, status);
    done = (status & (ST_FIT_DONE | ST_FIT_BUSY)) === ST_FIT_DONE;
  endtask

  task automatic reference_fit(input string what);
    logic [31:0] status;
    start_fit(what);
    wait_status(ST_FIT_DONE | ST_FIT_BUSY, ST_FIT_DONE, 200000, {what, ": fit"}, status);
    for (int j = 0; j < K; j++) begin
      read_reg(ADDR_COEF + 16'(8 * j), result_i[j]);
      read_reg(ADDR_COEF + 16'(8 * j + 4), result_q[j]);
    end
  endtask

  task automatic compare_fit(input string what);
    int differ;
    logic [31:0] data;
    differ = 0;
    for (int j = 0; j < K; j++) begin
      read_reg(ADDR_COEF + 16'(8 * j), data);
      if (data !== result_i[j]) begin
        differ++;
        fail($sformatf("%s: COEF_I %0d is %h, %h without it", what, j, data, result_i[j]));
      end
      read_reg(ADDR_COEF + 16'(8 * j + 4), data);
      if (data !== result_q[j]) begin
        differ++;
        fail($sformatf("%s: COEF_Q %0d is %h, %h without it", what, j, data, result_q[j]));
      end
    end
    if (differ == 0) note({what, ": same coefficients"});
  endtask

  // settings written during a fit
  task automatic test_fit_settings();
    bit done;
    int writes;
    start_coefs();
    capture("fit settings");
    reference_fit("reference fit");
    start_fit("fit with settings written");
    done = 1'b0;
    writes = 0;
    while (!done) begin
      write_reg(ADDR_LAMBDA, 32'h0070_0000 + (rand32() & 32'h000f_ffff));
      write_reg(ADDR_GNORM, 32'h0008_0000 + (rand32() & 32'h000f_ffff));
      writes++;
      fit_done(done);
    end
    write_reg(ADDR_LAMBDA, LAMBDA_RESET);
    write_reg(ADDR_GNORM, GNORM_RESET);
    note($sformatf("%0d LAMBDA and GNORM writes during the fit", writes));
    compare_fit("LAMBDA and GNORM written during the fit");
  endtask

  // readbacks during a fit
  task automatic test_fit_readback();
    bit done;
    int reads;
    logic [31:0] data;
    start_coefs();
    capture("fit readback");
    reference_fit("reference fit");
    start_fit("fit with readbacks");
    done = 1'b0;
    reads = 0;
    while (!done) begin
      read_reg(ADDR_CAPDRV + 16'(4 * rand_below(512)), data);
      read_reg(ADDR_CAPFWD + 16'(4 * rand_below(512)), data);
      read_reg(ADDR_PMAT + 16'(4 * rand_below(2 * NW)), data);
      reads += 3;
      if (reads % 12 == 0) fit_done(done);
    end
    note($sformatf("%0d buffer and matrix reads during the fit", reads));
    compare_fit("buffer and matrix reads during the fit");
  endtask

  // read data between transfers
  task automatic test_prdata_hold();
    logic [31:0] data;
    read_expect(ADDR_ID, ID_VALUE, "ID");
    repeat (20) @(negedge pclk);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA");
    repeat (20) @(negedge pclk);
    read_expect(ADDR_GNORM, GNORM_RESET, "GNORM");
    read_expect(ADDR_BRIDGE, 32'd1, "BRIDGE");
    write_reg(ADDR_CAPSTRT, 32'h0000_1234);
    read_expect(ADDR_CAPSTRT, 32'h0000_1234, "CAPSTRT");
    repeat (50) @(negedge pclk);
    for (int n = 0; n < 40; n++) begin
      case (rand_below(4))
        0: read_expect(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA");
        1: read_expect(ADDR_ID, ID_VALUE, "ID");
        2: read_expect(ADDR_CAPSTRT, 32'h0000_1234, "CAPSTRT");
        default: write_reg(ADDR_FBDELAY, 32'(rand_below(256)));
      endcase
      repeat (rand_below(6)) @(negedge pclk);
    end
  endtask

  // reads cut off by the core reset
  task automatic test_core_reset_read();
    int cut;
    cut = 0;
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] data;
      logic err;
      read_expect(ADDR_ID, ID_VALUE, "ID before the read");
      fork
        apb(1'b0, ADDR_LAMBDA, 32'd0, data, err);
        begin
          @(posedge pclk);
          #(2.0 + delay * 5.0);
          rst_core_n = 1'b0;
          #(20.0 * core_period);
          at_quarter_core();
          rst_core_n = 1'b1;
        end
      join
      if (err === 1'b1) begin
        cut++;
        if (data !== 32'd0) fail($sformatf("read cut off by rst_core_n %0.1f ns into it returns %h with pslverr",
                                           2.0 + delay * 5.0, data));
      end else if (err !== 1'b0 || data !== LAMBDA_RESET) begin
        fail($sformatf("read of LAMBDA across rst_core_n returns %h, pslverr %b", data, err));
      end
      wait_core_ready("after the core reset");
    end
    note($sformatf("%0d of 12 reads cut off by rst_core_n", cut));
    if (cut == 0) fail("no read was cut off by rst_core_n");
  endtask

  // apb reset across a write
  // The master is reset with the slave, so it drops psel and moves its bus to GNORM while presetn is low. The core
  // must take the write of LAMBDA whole or not at all, and never the bus as it stood during the reset.
  task automatic test_request_reset();
    int landed;
    landed = 0;
    for (int n = 0; n < 40; n++) begin
      logic [31:0] old_lambda;
      logic [31:0] new_lambda;
      logic [31:0] old_gnorm;
      logic [31:0] data;
      old_lambda = 32'h0040_0000 + 32'(n);
      new_lambda = 32'h0050_0000 + 32'(n);
      old_gnorm = 32'h0011_0000 + 32'(n);
      write_reg(ADDR_LAMBDA, old_lambda);
      write_reg(ADDR_GNORM, old_gnorm);
      repeat (8) @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDR_LAMBDA;
      apb_pwdata = new_lambda;
      @(posedge pclk);
      #(1.0 + (n % 19));
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDR_GNORM;
      apb_pwdata = 32'h0066_0000 + 32'(n);
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      repeat (4) @(negedge pclk);
      wait_core_ready("after the apb reset");
      read_reg(ADDR_GNORM, data);
      if (data !== old_gnorm) fail($sformatf("GNORM is %h after a write of LAMBDA met presetn, expected %h", data, old_gnorm));
      read_reg(ADDR_LAMBDA, data);
      if (data === new_lambda) landed++;
      else if (data !== old_lambda) fail($sformatf("LAMBDA is %h after its write met presetn, expected %h or %h",
                                                   data, old_lambda, new_lambda));
    end
    note($sformatf("%0d of 40 writes met by presetn took effect", landed));
    if (landed == 0) fail("no write met by presetn took effect");
    write_reg(ADDR_LAMBDA, LAMBDA_RESET);
    write_reg(ADDR_GNORM, GNORM_RESET);
  endtask

  // march operation of a failure record
  function automatic int record_operation(logic [31:0] record);
    int address;
    int element;
    int operation;
    address = int'(record[8:0]);
    element = int'(record[11:9]);
    case (element)
      0: operation = address;
      1, 2: operation = 512 + 1024 * (element - 1) + 2 * address;
      3, 4: operation = 2560 + 1024 * (element - 3) + 2 * (511 - address);
      default: operation = 4608 + address;
    endcase
    return operation + (record[12] ? 5120 : 0);
  endfunction

  // self-test interrupted by test mode
  // test_mode takes A_BIST_EN low, so the macros miss the operations that follow and the next read fails. The
  // record must name that read and keep it.
  task automatic mbist_interrupted(input int offset, input string what);
    longint setup_edge;
    longint exec_lo;
    longint exec_hi;
    longint rise_edge;
    int first_lo;
    int first_hi;
    int operation;
    logic [31:0] status;
    logic [31:0] record;
    logic [31:0] again;
    logic [31:0] unused;
    logic err;

    // EXEC of START ends at the fourth clk_core edge after the setup edge, or at the fifth
    fork
      apb(1'b1, ADDR_MBIST_CONTROL, MBIST_START, unused, err);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        setup_edge = core_edge;
      end
    join
    if (err !== 1'b0) fail({what, ": START ends with pslverr"});
    exec_lo = setup_edge + 4;
    exec_hi = setup_edge + 5;

    // operation k is latched at edge EXEC + 5 + k
    while (core_edge < exec_lo + 5 + offset) @(posedge clk_core);
    #(core_period / 4.0);
    rise_edge = core_edge;
    test_mode = 1'b1;
    wait_core(12);
    #(core_period / 2.0);
    test_mode = 1'b0;
    first_lo = int'(rise_edge + 1 - exec_hi - 5);
    first_hi = int'(rise_edge + 1 - exec_lo - 5) + 2;

    for (int n = 0; n < 400; n++) begin
      read_reg(ADDR_MBIST_STATUS, status);
      if ((status & (MB_BUSY | MB_DONE)) === MB_DONE) break;
      wait_core(64);
    end
    if ((status & (MB_BUSY | MB_DONE | MB_PASS)) !== MB_DONE || (status & MB_FAIL) === 0) begin
      fail($sformatf("%s: MBIST_STATUS %h, expected DONE with failures", what, status));
    end
    read_reg(ADDR_MBIST_FAILURE, record);
    operation = record_operation(record);
    note($sformatf("%s: record %h, operation %0d, first missed operation %0d to %0d", what, record, operation,
                   first_lo, first_hi - 2));
    if (record[16] !== 1'b1) fail($sformatf("%s: no failure recorded, MBIST_FAILURE %h", what, record));
    else if (operation < first_lo || operation > first_hi) begin
      fail($sformatf("%s: the record names operation %0d, the first read after test_mode lies in %0d to %0d",
                     what, operation, first_lo, first_hi));
    end
    wait_core(300);
    read_reg(ADDR_MBIST_FAILURE, again);
    if (again !== record) fail($sformatf("%s: MBIST_FAILURE changes from %h to %h", what, record, again));
  endtask

  task automatic test_mbist_record();
    mbist_interrupted(2137, "test_mode in M2 of the checkerboard");
    mbist_interrupted(3001, "test_mode in M3 of the checkerboard, a record standing at START");
  endtask

  // one process a test
  bit tests_go = 1'b0;
  bit tests_done = 1'b0;
  bit tests_started = 1'b0;

  initial begin
    wait (tests_go);
    if (test_name == "prdata_hold") begin
      tests_started = 1'b1;
      test_prdata_hold();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "core_reset_read") begin
      tests_started = 1'b1;
      test_core_reset_read();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "request_reset") begin
      tests_started = 1'b1;
      test_request_reset();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fit_settings") begin
      tests_started = 1'b1;
      test_fit_settings();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fit_readback") begin
      tests_started = 1'b1;
      test_fit_readback();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mbist_record") begin
      tests_started = 1'b1;
      test_mbist_record();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    #1;
    if (!tests_started) begin
      fail({"unknown test ", test_name});
      tests_done = 1'b1;
    end
  end

  // clocks, reset and the test
  initial begin
    string arg;
    int unsigned seed;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) core_period = 8.695;
    end
    if ($value$plusargs("test=%s", arg)) test_name = arg;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
    $display("test %s, clk_core %0.3f ns, pclk phase %0.3f ns", test_name, core_period, pclk_phase);

    fork
      forever #(core_period / 2.0) clk_core = !clk_core;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = !pclk;
      end
      begin
        #(8_000_000.0);
        fail("watchdog: the run takes more than 8 ms");
        finish_bench();
      end
    join_none

    // power-on reset
    // The resets fall after time zero, so that every asynchronous reset sees an edge.
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    wait_core(20);
    at_quarter_core();
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    prdata_watch = 1'b1;
    wait_core_ready("power-on");

    tests_go = 1'b1;
    wait (tests_done);
    wait_core(20);
    finish_bench();
  end

endmodule
