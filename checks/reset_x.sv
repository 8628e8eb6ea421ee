`timescale 1ns/1ps
`ifndef DPD_TOP
`define DPD_TOP tenino_dpd
`endif

module reset_x_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real APB_PERIOD = 20.0;
  localparam real RESET_LENGTH = 87.0;
  localparam real INPUTS_KNOWN = 13.0;
  localparam real APB_OFFSET = 4.0;
  localparam int  CORE_CYCLES = 300;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n;
  logic        presetn;
  logic [15:0] drv_in_i;
  logic [15:0] drv_in_q;
  logic        drv_in_valid;
  logic        drv_in_gate;
  logic [15:0] fb_fwd_i;
  logic [15:0] fb_fwd_q;
  logic [15:0] fb_rfl_i;
  logic [15:0] fb_rfl_q;
  logic        fb_valid;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [15:0] drv_out_i;
  wire  [15:0] drv_out_q;
  wire         drv_out_valid;
  wire         drv_out_gate;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  `DPD_TOP dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // every input unknown at power-up, then idle in functional mode with both resets at their minimum length
  initial begin
    #(INPUTS_KNOWN);
    {drv_in_i, drv_in_q, drv_in_valid, drv_in_gate} = '0;
    {fb_fwd_i, fb_fwd_q, fb_rfl_i, fb_rfl_q, fb_valid} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {scan_en, test_mode, scan_in} = '0;
    rst_core_n = 1'b0;
    #(APB_OFFSET);
    presetn = 1'b0;
    #(RESET_LENGTH - APB_OFFSET);
    rst_core_n = 1'b1;
    #(APB_OFFSET);
    presetn = 1'b1;
  end

  int core_errors = 0;
  int apb_errors = 0;
  int core_samples = 0;
  int apb_samples = 0;

  // samples from the middle of each cycle, in reset and after it
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 || rst_core_n === 1'b1) begin
      core_samples++;
      if ($isunknown({drv_out_valid, drv_out_gate, drv_out_i, drv_out_q, scan_out})) begin
        core_errors++;
        if (core_errors <= 10) begin
          $display("%0.3f ns, rst_core_n %b: drv_out_valid %b gate %b i %h q %h, scan_out %b",
                   $realtime, rst_core_n, drv_out_valid, drv_out_gate, drv_out_i, drv_out_q, scan_out);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0 || presetn === 1'b1) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        apb_errors++;
        if (apb_errors <= 10) begin
          $display("%0.3f ns, presetn %b: apb_pready %b pslverr %b prdata %h",
                   $realtime, presetn, apb_pready, apb_pslverr, apb_prdata);
        end
      end
    end
  end

  initial begin
    wait (rst_core_n === 1'b1 && presetn === 1'b1);
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("%0d clk_core and %0d pclk samples, %0d and %0d with unknown outputs",
             core_samples, apb_samples, core_errors, apb_errors);
    if (core_errors == 0 && apb_errors == 0) begin
      $display("PASS reset-x: no output unknown from the resets on, %0d clk_core cycles after release", CORE_CYCLES);
    end else begin
      $display("FAIL reset-x: %0d clk_core and %0d pclk samples with unknown outputs", core_errors, apb_errors);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
