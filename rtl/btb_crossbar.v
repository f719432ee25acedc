// Bank to port read crossbar
module btb_crossbar #(
    parameter BANKS = 4,
    parameter BB = (BANKS == 4) ? 2 : 1
) (
    input  wire [384*BANKS-1:0] rdata,
    input  wire [BB-1:0]        sel0,
    input  wire [BB-1:0]        sel1,
    output reg  [383:0]         l2_data0,
    output reg  [383:0]         l2_data1
);

    integer b;

    // Select one bank per port
    always @* begin
        l2_data0 = 384'b0;
        l2_data1 = 384'b0;
        for (b = 0; b < BANKS; b = b + 1) begin
            if (sel0 == b[BB-1:0])
                l2_data0 = l2_data0 | rdata[384*b +: 384];
            if (sel1 == b[BB-1:0])
                l2_data1 = l2_data1 | rdata[384*b +: 384];
        end
    end

endmodule
