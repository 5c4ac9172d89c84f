`timescale 1ps/1ps
// Unit test of the synchronizers and of the memory wrappers with their macro models
module mtt_wrappers_tb;

  logic clk = 0;
  always #500 clk = ~clk;

  int errors = 0;
  task automatic check(bit ok, string what);
    if (!ok) begin errors++; $display("ERROR %0t: %s", $time, what); end
  endtask

  // synchronizers
  logic rst_n_in = 1, rst_out;
  logic sync_rst = 1;
  logic [2:0] d = 0, q;
  mtt_reset_sync reset_sync (.clk, .rst_n_in, .rst_out);
  mtt_sync #(.WIDTH(3)) sync (.clk, .rst(sync_rst), .d, .q);

  // memories
  logic ce = 0, we = 0, re = 0, rf_we = 0;
  logic [7:0] addr = 0;
  logic [4:0] waddr = 0, raddr = 0;
  logic [63:0] wdata64 = 0, rdata64;
  logic [127:0] wdata128 = 0, rdata128;
  logic [45:0] wdata46 = 0, rdata46;
  mtt_sram_256x64 sram64 (.clk, .ce, .we, .addr, .wdata(wdata64), .rdata(rdata64));
  mtt_sram_256x128 sram128 (.clk, .ce, .we, .addr, .wdata(wdata128), .rdata(rdata128));
  mtt_regfile_32x46 regfile (.clk, .we(rf_we), .waddr, .wdata(wdata46), .re, .raddr, .rdata(rdata46));

  // regfile model with a write mask
  logic [45:0] mask = 0, masked_out;
  fakeregfile_32x46 masked (.rdata_out(masked_out), .raddr_in(raddr), .ren_in(re), .wdata_in(wdata46), .waddr_in(waddr),
                            .wen_in(rf_we), .wmask_in(mask), .rclk(clk), .wclk(clk));

  logic [63:0] ref64 [256];
  logic [127:0] ref128 [256];
  logic [45:0] ref46 [32];

  initial begin
    // reset synchronizer, two edges each way
    repeat (3) @(posedge clk);
    #100 rst_n_in = 0;
    @(posedge clk); #1 check(rst_out == 0, "reset asserted after one edge");
    @(posedge clk); #1 check(rst_out == 1, "reset not asserted after two edges");
    #100 rst_n_in = 1;
    @(posedge clk); #1 check(rst_out == 1, "reset released after one edge");
    @(posedge clk); #1 check(rst_out == 0, "reset not released after two edges");

    // synchronizer
    @(posedge clk); #1 sync_rst = 0;
    @(negedge clk) d = 3'b101;
    @(posedge clk); #1 check(q == 0, "sync after one edge");
    @(posedge clk); #1 check(q == 3'b101, "sync after two edges");
    @(negedge clk) d = 3'b010;
    @(posedge clk); @(posedge clk); #1 check(q == 3'b010, "sync second value");
    sync_rst = 1;
    @(posedge clk); #1 check(q == 0, "sync reset");

    // single-port SRAMs, random writes, reads and idle cycles
    for (int i = 0; i < 256; i++) begin ref64[i] = 'x; ref128[i] = 'x; end
    for (int i = 0; i < 4000; i++) begin
      logic [63:0] hold64;
      logic [127:0] hold128;
      logic [1:0] kind;
      hold64 = rdata64; hold128 = rdata128; kind = 2'($urandom);
      @(negedge clk);
      ce = kind != 0; we = kind == 1; addr = 8'($urandom_range(0, i < 2000 ? 15 : 255));
      wdata64 = {$urandom, $urandom}; wdata128 = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk); #1;
      if (ce && we) begin
        ref64[addr] = wdata64; ref128[addr] = wdata128;
        check(rdata64 === hold64 && rdata128 === hold128, "rdata holds during a write");
      end else if (ce) begin
        check(rdata64 === ref64[addr] && rdata128 === ref128[addr],
              $sformatf("sram read %h: %h, expected %h", addr, rdata64, ref64[addr]));
      end else begin
        check(rdata64 === hold64 && rdata128 === hold128, "rdata holds while idle");
      end
    end
    @(negedge clk) ce = 0; we = 0;

    // register file, old data when one address is read and written together
    for (int i = 0; i < 32; i++) ref46[i] = 'x;
    for (int i = 0; i < 4000; i++) begin
      logic [45:0] hold46;
      logic [45:0] old46;
      hold46 = rdata46;
      @(negedge clk);
      rf_we = 1'($urandom); re = 1'($urandom);
      waddr = 5'($urandom); raddr = ($urandom % 4 == 0) ? waddr : 5'($urandom);
      wdata46 = {14'($urandom), $urandom};
      old46 = ref46[raddr];
      @(posedge clk); #1;
      if (re) check(rdata46 === old46, $sformatf("regfile read %h: %h, expected %h", raddr, rdata46, old46));
      else check(rdata46 === hold46, "regfile rdata holds");
      if (rf_we) ref46[waddr] = wdata46;
    end

    // write mask of the regfile model
    @(negedge clk) rf_we = 1; re = 0; waddr = 5; wdata46 = '1; mask = '1;
    @(negedge clk) wdata46 = '0; mask = 46'h0F0F_0F0F_0F0F;
    @(negedge clk) rf_we = 0; re = 1; raddr = 5;
    @(posedge clk); #1 check(masked_out == 46'h30F0_F0F0_F0F0, $sformatf("masked write: %h", masked_out));

    if (errors == 0) $display("PASS mtt_wrappers_tb");
    else $display("FAIL mtt_wrappers_tb: %0d errors", errors);
    $finish;
  end

endmodule
