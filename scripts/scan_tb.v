// Scan shift through every chain of a gate netlist, both clocks at 100 MHz
`timescale 1ns/1ps
module scan_tb;
`include "chains.vh"

  reg clock = 1'b0;
  always #5 clock = ~clock;

  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mtt dut (
    .core_clk (clock), .ring_clk (clock),
    .core_rst_n (1'b1), .ring_rst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out),
    .rx_req_valid ('0), .rx_req_key ('0), .rx_req_va ('0), .rx_req_len ('0),
    .rx_req_access ('0), .rx_req_tag ('0), .rx_rsp_ready ('0),
    .tx_req_valid ('0), .tx_req_key ('0), .tx_req_va ('0), .tx_req_len ('0),
    .tx_req_access ('0), .tx_req_tag ('0), .tx_rsp_ready ('0),
    .axi_arready ('0), .axi_rvalid ('0), .axi_rid ('0), .axi_rdata ('0), .axi_rresp ('0),
    .axi_rlast ('0), .axi_awready ('0), .axi_wready ('0), .axi_bvalid ('0), .axi_bresp ('0),
    .cmd_valid ('0), .cmd_data ('0), .ring_in_valid ('0), .ring_in_data ('0)
  );

  // Each chain gets its own random stream. The first LONGEST bits flush the
  // unknown state, and the 256 after them come out of every chain.
  localparam integer CYCLES = LONGEST + 256;
  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer seed = 1;
  integer chain, cycle, length, failed;
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);
    end

    // drive on the falling edge, compare just before the next rising one
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle + 1 >= length) begin
          expected = pattern[chain][cycle + 1 - length] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("FAIL scan chain %0d: bit %0d came out as %b after %0d shifts, %b expected",
                       chain, cycle + 1 - length, scan_out[chain], length, expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = LENGTHS[32*chain +: 32];
      if (errors[chain] || length == 0) begin
        $display("FAIL scan chain %0d: %0d flops, %0d of %0d bits wrong",
                 chain, length, errors[chain], CYCLES - length + 1);
        failed = failed + 1;
      end else
        $display("PASS scan chain %0d: %0d flops, %0d bits shifted through", chain, length, CYCLES - length + 1);
    end
    if (failed) begin
      $display("FAIL %0d of %0d scan chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS every scan chain shifts");
    $finish;
  end

endmodule
