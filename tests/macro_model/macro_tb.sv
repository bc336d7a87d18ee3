`timescale 1ns/1ps

module macro_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;

  // fakeram_256x64
  logic        r64_ce = 0, r64_we = 0;
  logic [7:0]  r64_addr = '0;
  logic [63:0] r64_wd = '0, r64_rd;
  fakeram_256x64 u_r64 (.clk(clk), .ce_in(r64_ce), .we_in(r64_we), .addr_in(r64_addr),
                        .wd_in(r64_wd), .rd_out(r64_rd));

  // fakeram_256x128
  logic         r128_ce = 0, r128_we = 0;
  logic [7:0]   r128_addr = '0;
  logic [127:0] r128_wd = '0, r128_rd;
  fakeram_256x128 u_r128 (.clk(clk), .ce_in(r128_ce), .we_in(r128_we), .addr_in(r128_addr),
                          .wd_in(r128_wd), .rd_out(r128_rd));

  // fakeregfile_128x64
  logic        rf_wen = 0, rf_ren = 0;
  logic [6:0]  rf_waddr = '0, rf_raddr = '0;
  logic [63:0] rf_wdata = '0, rf_wmask = '1, rf_rdata;
  fakeregfile_128x64 u_rf (.wclk(clk), .wen_in(rf_wen), .waddr_in(rf_waddr), .wdata_in(rf_wdata),
                           .wmask_in(rf_wmask), .rclk(clk), .ren_in(rf_ren), .raddr_in(rf_raddr),
                           .rdata_out(rf_rdata));

  task automatic check(string what, logic [127:0] got, logic [127:0] want);
    if (got !== want) begin
      errors++;
      $display("MACRO ERROR %s: %h, expected %h", what, got, want);
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  initial begin
    step();

    // 3 then 4 to one word, then a read
    r64_ce = 1; r64_we = 1; r64_addr = 8'h21; r64_wd = 64'd3;
    r128_ce = 1; r128_we = 1; r128_addr = 8'h21; r128_wd = 128'd3;
    rf_wen = 1; rf_waddr = 7'h21; rf_wdata = 64'd3;
    step();
    r64_wd = 64'd4; r128_wd = 128'd4; rf_wdata = 64'd4;
    step();
    r64_we = 0; r128_we = 0; rf_wen = 0; rf_ren = 1; rf_raddr = 7'h21;
    step();
    check("fakeram_256x64 after 3 then 4", r64_rd, 4);
    check("fakeram_256x128 after 3 then 4", r128_rd, 4);
    check("fakeregfile_128x64 after 3 then 4", rf_rdata, 4);

    // a read during a write returns the old word
    r64_we = 1; r64_wd = 64'd9;
    r128_we = 1; r128_wd = 128'd9;
    rf_wen = 1; rf_wdata = 64'd9;
    step();
    check("fakeram_256x64 read during write", r64_rd, 4);
    check("fakeram_256x128 read during write", r128_rd, 4);
    check("fakeregfile_128x64 read during write", rf_rdata, 4);
    r64_we = 0; r128_we = 0; rf_wen = 0;
    step();
    check("fakeram_256x64 read after write", r64_rd, 9);
    check("fakeram_256x128 read after write", r128_rd, 9);
    check("fakeregfile_128x64 read after write", rf_rdata, 9);

    // ce low: no write, output holds; ren low: output holds
    r64_ce = 0; r64_we = 1; r64_wd = 64'd5; r64_addr = 8'h22;
    r128_ce = 0; r128_we = 1; r128_wd = 128'd5; r128_addr = 8'h22;
    rf_ren = 0; rf_raddr = 7'h22;
    step();
    check("fakeram_256x64 output with ce low", r64_rd, 9);
    check("fakeram_256x128 output with ce low", r128_rd, 9);
    check("fakeregfile_128x64 output with ren low", rf_rdata, 9);
    r64_ce = 1; r64_we = 0; r64_addr = 8'h21;
    r128_ce = 1; r128_we = 0; r128_addr = 8'h21;
    step();
    check("fakeram_256x64 word kept with ce low", r64_rd, 9);
    check("fakeram_256x128 word kept with ce low", r128_rd, 9);

    // write mask of the register file
    rf_wen = 1; rf_waddr = 7'h21; rf_wdata = 64'hFFFF_FFFF_FFFF_FFFF; rf_wmask = 64'h0000_0000_FFFF_0000;
    step();
    rf_wen = 0; rf_ren = 1; rf_raddr = 7'h21;
    step();
    check("fakeregfile_128x64 masked write", rf_rdata, 64'h0000_0000_FFFF_0009);

    if (errors == 0) $display("MACRO PASS");
    else $display("MACRO FAIL: %0d errors", errors);
    $finish;
  end

endmodule
