// Bank and set index hash
module btb_hash #(
    parameter BANKS = 4,
    parameter SI = (BANKS == 4) ? 8 : 9,
    parameter BB = (BANKS == 4) ? 2 : 1
) (
    input  wire [47:0]   addr,
    input  wire [7:0]    seed,
    output wire [BB-1:0] bank,
    output wire [SI-1:0] set,
    output wire [20:0]   tag
);

    generate
        if (BANKS == 4) begin : four_banks
            wire [7:0] fold;

            // Fold the upper address with the seed
            assign fold = addr[23:16] ^ addr[31:24] ^ addr[39:32] ^ addr[47:40] ^ seed;

            assign bank = addr[7:6];
            assign set = addr[15:8] ^ fold;
        end else begin : two_banks
            wire [8:0] fold;

            // Fold the upper address with the seed
            assign fold = addr[24:16] ^ addr[33:25] ^ addr[42:34] ^ {4'b0000, addr[47:43]} ^ {1'b0, seed};

            assign bank = addr[6];
            assign set = addr[15:7] ^ fold;
        end
    endgenerate

    // Fold the tag to 21 bits
    assign tag = addr[36:16] ^ {10'b0, addr[47:37]};

endmodule
