// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int WALK = 2 * CHAINS;
  localparam real PERIOD = 10.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lookup0_valid(1'b0),
    .lookup0_addr(48'd0),
    .lookup0_ready(),
    .lookup1_valid(1'b0),
    .lookup1_addr(48'd0),
    .lookup1_ready(),
    .predict0_valid(),
    .predict0_ready(1'b0),
    .predict0_addr(),
    .predict0_hit(),
    .predict0_taken(),
    .predict0_slot(),
    .predict0_type(),
    .predict0_conf(),
    .predict0_status(),
    .predict0_kind(),
    .predict1_valid(),
    .predict1_ready(1'b0),
    .predict1_addr(),
    .predict1_hit(),
    .predict1_taken(),
    .predict1_slot(),
    .predict1_type(),
    .predict1_conf(),
    .predict1_status(),
    .predict1_kind(),
    .update0_valid(1'b0),
    .update0_ready(),
    .update0_kind(1'b0),
    .update0_addr(48'd0),
    .update0_start(4'd0),
    .update0_type(2'd0),
    .update0_taken(1'b0),
    .update0_target(48'd0),
    .update1_valid(1'b0),
    .update1_ready(),
    .update1_kind(1'b0),
    .update1_addr(48'd0),
    .update1_start(4'd0),
    .update1_type(2'd0),
    .update1_taken(1'b0),
    .update1_target(48'd0),
    .flush_valid(1'b0),
    .flush_ready()
  );

  int  length [CHAINS];
  bit  invert [CHAINS];
  int  longest;
  int  total;
  int  chains;
  int  seed;
  bit [31:0] state;
  bit  pattern [CHAINS][];
  int  errors [CHAINS];
  int  walk_seen [CHAINS];
  int  failed;

  initial begin
    // Read the traced chain lengths and output polarities
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("scan shift: no length or polarity given for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (length[k] < 1) begin
        $display("scan shift: chain %0d has length %0d", k, length[k]);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (length[k] > longest)
        longest = length[k];
    end
    if ($value$plusargs("chains=%d", chains) && chains != CHAINS) begin
      $display("scan shift: the netlist has %0d chains, the testbench %0d", chains, CHAINS);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed) || seed == 0)
      seed = 1;

    // Build the patterns: zeros to fill every chain, a one that walks from
    // chain to chain, random bits, and zeros to flush the rest out
    total = longest + WALK + 2 * longest + longest + 2;
    state = seed;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[total];
      for (int i = 0; i < total; i++)
        pattern[k][i] = 1'b0;
      pattern[k][longest + 2 * k] = 1'b1;
      for (int i = longest + WALK; i < longest + WALK + 2 * longest; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[0];
      end
      errors[k] = 0;
      walk_seen[k] = -1;
    end
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns, seed %0d", CHAINS, total, PERIOD, seed);
    for (int k = 0; k < CHAINS; k++) begin
      string polarity;
      polarity = invert[k] ? "inverted" : "not inverted";
      $display("scan shift: chain %0d: %0d flops, scan_out %s", k, length[k], polarity);
    end
  end

  // Shift clock
  initial begin
    #20;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #1;

    // Sample each chain while the clock is low, then drive its next bit
    for (int i = 0; i < total; i++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit expected;
        bit seen;
        seen = scan_out[k] ^ invert[k];
        if (i >= longest + 2 * k && seen && walk_seen[k] < 0)
          walk_seen[k] = i - longest - 2 * k;
        if (i >= length[k]) begin
          expected = pattern[k][i - length[k]];
          if (seen != expected) begin
            errors[k]++;
            if (errors[k] <= 3)
              $display("scan shift: chain %0d cycle %0d: scan_out %0d, expected %0d",
                       k, i, scan_out[k], expected ^ invert[k]);
          end
        end
        scan_in[k] = pattern[k][i];
      end
      if (i % 1000 == 999)
        $display("scan shift: %0d of %0d cycles", i + 1, total);
      @(posedge clk);
      @(negedge clk);
      #1;
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan shift: chain %0d: %0d flops, walking one out after %0d cycles, %0d mismatches",
               k, length[k], walk_seen[k], errors[k]);
      if (errors[k] != 0 || walk_seen[k] != length[k])
        failed++;
    end
    if (failed != 0) begin
      $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
