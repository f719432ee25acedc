// Descriptor memory of one way
module btb_sram_desc (
  clk,
  ce,
  we,
  addr,
  wdata,
  clear_all,
  rdata
);

  parameter SETS = 256;

  localparam SI = (SETS == 512) ? 9 : 8;

  input  wire          clk;
  input  wire          ce;
  input  wire          we;
  input  wire [SI-1:0] addr;
  input  wire [63:0]   wdata;
  input  wire          clear_all;
  output wire [63:0]   rdata;

  generate
    if (SETS == 256) begin : one_macro

      fakeram_256x64 u_ram (
        .rd_out(rdata),
        .addr_in(addr[7:0]),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
      );

    end
    else begin : macro_pair

      wire [63:0] rdata_lo;
      wire [63:0] rdata_hi;
      wire ce_lo;
      wire ce_hi;
      reg  read_hi;

      // Enable both macros for a walk write
      assign ce_lo = ce & (~addr[SI-1] | (clear_all & we));
      assign ce_hi = ce & (addr[SI-1] | (clear_all & we));

      fakeram_256x64 u_ram_lo (
        .rd_out(rdata_lo),
        .addr_in(addr[7:0]),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce_lo)
      );

      fakeram_256x64 u_ram_hi (
        .rd_out(rdata_hi),
        .addr_in(addr[7:0]),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce_hi)
      );

      // Register the half that was read
      always @(posedge clk) begin
        read_hi <= addr[SI-1];
      end

      assign rdata = read_hi ? rdata_hi : rdata_lo;

    end
  endgenerate

endmodule
