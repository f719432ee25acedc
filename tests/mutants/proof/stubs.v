// Free models of the bank's memories and merge
module btb_sram_desc #(
    parameter SETS = 256
) (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [(SETS == 512 ? 8 : 7):0] addr,
    input  wire [63:0] wdata,
    input  wire        clear_all,
    output wire [63:0] rdata
);
    assign rdata = $anyseq;
endmodule

module btb_sram_target #(
    parameter SETS = 256
) (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [(SETS == 512 ? 8 : 7):0] addr,
    input  wire [127:0] wdata,
    input  wire         clear_all,
    output wire [127:0] rdata
);
    assign rdata = $anyseq;
endmodule

// The merge result is free in every cycle, which covers every set the
// memories can return
module btb_merge (
    input  wire [383:0] set_data,
    input  wire [8:0]   good,
    input  wire [3:0]   way_disable,
    input  wire [20:0]  tag,
    input  wire [3:0]   offset,
    input  wire [3:0]   start,
    input  wire [1:0]   branch_type,
    input  wire         taken,
    input  wire [29:0]  target,
    input  wire [1:0]   repeat_count,
    output wire [383:0] merged_data,
    output wire [8:0]   merged_good,
    output wire [3:0]   write_way,
    output wire         write,
    output wire         split
);
    assign merged_data = $anyseq;
    assign merged_good = $anyseq;
    assign write_way = $anyseq;
    assign write = $anyseq;
    assign split = $anyseq;
endmodule
