// Tag compare and way select
module btb_way_select (
    input  wire [383:0] set_data,
    input  wire [20:0]  tag,
    input  wire [3:0]   offset,
    input  wire [3:0]   way_disable,
    output wire         hit,
    output wire [63:0]  descriptor,
    output wire [29:0]  target
);

    wire [3:0] way_match;
    wire [3:0] way_good;
    wire [3:0] chosen;

    genvar w;

    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            wire [63:0] entry;
            wire [30:0] target_entry;
            wire [4:0]  last_word;
            wire        tag_equal;
            wire        covers;

            assign entry = set_data[64*w +: 64];
            assign target_entry = set_data[256 + 31*w +: 31];

            // Match tag and word range
            assign tag_equal = entry[62:42] == tag;
            assign last_word = {1'b0, entry[41:38]} + {1'b0, entry[37:34]};
            assign covers = (offset >= entry[41:38]) & ({1'b0, offset} <= last_word);
            assign way_match[w] = entry[63] & !way_disable[w] & tag_equal & covers;

            // Check parity of descriptor and target entry
            assign way_good[w] = (^entry[63:32] == entry[1]) & (^entry[31:2] == entry[0]) & (^target_entry[29:0] == target_entry[30]);
        end
    endgenerate

    // Pick the lowest matching way
    assign chosen[0] = way_match[0];
    assign chosen[1] = way_match[1] & !way_match[0];
    assign chosen[2] = way_match[2] & !(|way_match[1:0]);
    assign chosen[3] = way_match[3] & !(|way_match[2:0]);

    // Select its descriptor and target
    assign descriptor = (({64{chosen[0]}} & set_data[63:0]) | ({64{chosen[1]}} & set_data[127:64])) | (({64{chosen[2]}} & set_data[191:128]) | ({64{chosen[3]}} & set_data[255:192]));
    assign target = (({30{chosen[0]}} & set_data[285:256]) | ({30{chosen[1]}} & set_data[316:287])) | (({30{chosen[2]}} & set_data[347:318]) | ({30{chosen[3]}} & set_data[378:349]));

    // Miss on a parity error in the chosen way
    assign hit = |(chosen & way_good);

endmodule
