// Four-state reset of a gate netlist: every control output known once both resets are released
`timescale 1ns/1ps
module reset_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire [8:0] scan_out;
  wire rx_req_ready, rx_rsp_valid, tx_req_ready, tx_rsp_valid;
  wire axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready;
  wire cmd_ready, cmd_done_valid, ring_out_valid;

  // every input quiet, test pins in functional mode
  mtt dut (
    .core_clk (core_clk), .ring_clk (ring_clk),
    .core_rst_n (core_rst_n), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out),
    .rx_req_valid ('0), .rx_req_ready (rx_req_ready), .rx_req_key ('0), .rx_req_va ('0),
    .rx_req_len ('0), .rx_req_access ('0), .rx_req_tag ('0),
    .rx_rsp_valid (rx_rsp_valid), .rx_rsp_ready ('0),
    .tx_req_valid ('0), .tx_req_ready (tx_req_ready), .tx_req_key ('0), .tx_req_va ('0),
    .tx_req_len ('0), .tx_req_access ('0), .tx_req_tag ('0),
    .tx_rsp_valid (tx_rsp_valid), .tx_rsp_ready ('0),
    .axi_arvalid (axi_arvalid), .axi_arready ('0),
    .axi_rvalid ('0), .axi_rready (axi_rready), .axi_rid ('0), .axi_rdata ('0), .axi_rresp ('0),
    .axi_rlast ('0), .axi_awvalid (axi_awvalid), .axi_awready ('0),
    .axi_wvalid (axi_wvalid), .axi_wready ('0), .axi_bvalid ('0), .axi_bready (axi_bready),
    .axi_bresp ('0), .cmd_valid ('0), .cmd_ready (cmd_ready), .cmd_data ('0),
    .cmd_done_valid (cmd_done_valid), .ring_in_valid ('0), .ring_in_data ('0),
    .ring_out_valid (ring_out_valid)
  );

  // The scan outputs are left out: in functional mode they show the last flop of each chain,
  // which has no reset.
  localparam integer OUTPUTS = 12;
  wire [OUTPUTS-1:0] control = {rx_req_ready, rx_rsp_valid, tx_req_ready, tx_rsp_valid,
                                axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
                                cmd_ready, cmd_done_valid, ring_out_valid};
  function [8*16-1:0] name (input integer bit_index);
    case (bit_index)
      11: name = "rx_req_ready";    10: name = "rx_rsp_valid";   9: name = "tx_req_ready";
      8: name = "tx_rsp_valid";     7: name = "axi_arvalid";     6: name = "axi_rready";
      5: name = "axi_awvalid";      4: name = "axi_wvalid";      3: name = "axi_bready";
      2: name = "cmd_ready";        1: name = "cmd_done_valid";  0: name = "ring_out_valid";
    endcase
  endfunction

  // The resets are held for 20 ring cycles and released apart, core first. The outputs are
  // then watched from 10 ring cycles on, past both synchronizers and the reset copies.
  localparam integer WATCH = 2000;
  reg [OUTPUTS-1:0] unknown = '0;
  integer cycle, bit_index;

  initial begin
    repeat (20) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    for (cycle = 0; cycle < WATCH; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1)
        if (^control[bit_index] === 1'bx && !unknown[bit_index]) begin
          $display("FAIL %0s is %b %0d core cycles after the watch began",
                   name(bit_index), control[bit_index], cycle);
          unknown[bit_index] = 1'b1;
        end
    end

    if (unknown) begin
      $display("FAIL %0d of %0d control outputs unknown after reset", $countones(unknown), OUTPUTS);
      $fatal(1);
    end
    $display("PASS %0d control outputs known for %0d core cycles after reset", OUTPUTS, WATCH);
    $finish;
  end

endmodule
