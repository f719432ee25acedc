// Behavioral model of fakeram_256x64
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  // Planted fault, from +fakeram_256x64_fault=ADDRESS:BIT:WRITE:INSTANCE
  // The WRITE-th write of nonzero data to ADDRESS stores BIT inverted, in
  // every instance whose path contains INSTANCE. Writes of zeros are not
  // counted, so the invalidate walk after each reset leaves the count alone.
  reg [8*96-1:0]  fault_text;
  reg [8*48-1:0]  fault_instance;
  reg [8*192-1:0] fault_path;
  reg             fault_armed;
  integer         fault_address;
  integer         fault_bit;
  integer         fault_write;
  integer         fault_count;
  reg             fault_read;
  reg [63:0] stored;

  // Find a text in an instance path, both right-aligned
  function has_text;
    input [8*192-1:0] path;
    input [8*48-1:0]  part;
    integer path_length;
    integer part_length;
    integer i;
    integer k;
    reg same;
    begin
      path_length = 0;
      for (i = 0; i < 192; i = i + 1)
        if (path[8*i +: 8] != 8'd0)
          path_length = i + 1;
      part_length = 0;
      for (i = 0; i < 48; i = i + 1)
        if (part[8*i +: 8] != 8'd0)
          part_length = i + 1;
      has_text = 1'b0;
      for (i = 0; i + part_length <= path_length; i = i + 1) begin
        same = part_length > 0;
        for (k = 0; k < part_length; k = k + 1)
          if (path[8*(i+k) +: 8] != part[8*k +: 8])
            same = 1'b0;
        if (same)
          has_text = 1'b1;
      end
    end
  endfunction

  // Split the option into its fields, from its first character on
  task read_fault;
    input [8*96-1:0] text;
    integer i;
    integer field;
    integer value;
    reg [7:0] char;
    begin
      field = 0;
      value = 0;
      fault_read = 1'b1;
      fault_instance = 0;
      for (i = 95; i >= 0; i = i - 1) begin
        char = text[8*i +: 8];
        if (char != 8'd0) begin
          if (field == 3)
            fault_instance = {fault_instance[8*47-1:0], char};
          else if (char == ":") begin
            if (field == 0)
              fault_address = value;
            else if (field == 1)
              fault_bit = value;
            else
              fault_write = value;
            field = field + 1;
            value = 0;
          end
          else if (char >= "0" && char <= "9")
            value = value * 10 + (char - "0");
          else
            fault_read = 1'b0;
        end
      end
      if (field != 3 || fault_instance == 0)
        fault_read = 1'b0;
    end
  endtask

  // Read the fault option
  initial begin
    fault_armed = 1'b0;
    fault_count = 0;
    fault_text = 0;
    fault_instance = 0;
    if ($value$plusargs("fakeram_256x64_fault=%s", fault_text)) begin
      read_fault(fault_text);
      if (!fault_read || fault_bit > 63 || fault_address > 255 || fault_write < 1)
        $error("fakeram_256x64: cannot read the fault option %0s", fault_text);
      else begin
        $sformat(fault_path, "%m");
        if (has_text(fault_path, fault_instance)) begin
          fault_armed = 1'b1;
          $display("fakeram_256x64: %m: write %0d of data to word %0d stores bit %0d inverted",
                   fault_write, fault_address, fault_bit);
        end
      end
    end
  end

  // Read old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        stored = wd_in;
        if (fault_armed && addr_in == fault_address && |wd_in) begin
          fault_count = fault_count + 1;
          if (fault_count == fault_write) begin
            stored[fault_bit] = ~stored[fault_bit];
            $display("fakeram_256x64: %m: bit %0d of word %0d inverted at %0t", fault_bit,
                     fault_address, $time);
          end
        end
        mem[addr_in] <= stored;
      end
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
