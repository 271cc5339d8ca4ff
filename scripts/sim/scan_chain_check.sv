// One scan chain's shift check
// Inputs change at the falling edge and the output is sampled there too, so the output seen at falling edge n is the
// bit shifted in at falling edge n - length, inverted when the chain has an odd number of inversions. One pass shifts
// a pattern of length + padding bits in and out: the chain's first contents come out first, unknown in four states
// and arbitrary in two, so the length is measured as the one offset at which the whole pattern comes out intact.
module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  int   expected_length,
  input  int   expected_inversions,
  input  int   padding,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  localparam int HISTORY = 32768;
  localparam int HEADER = 64;

  logic sent [HISTORY];
  logic seen [HISTORY];
  int   count;
  int   pattern;
  int   total;
  int   measured;
  int   parity;
  int   checked;
  int   mismatches;
  logic noise;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    count = 0;
    measured = -1;
    parity = -1;
  end

  // Pattern bit k: a random header, alternating bits, pairs, then random bits
  function automatic logic pattern_bit(input int index, input logic random_bit);
    int body;
    body = index - HEADER;
    if (index < HEADER)
      return random_bit;
    if (body < pattern / 4)
      return body[0];
    if (body < pattern / 2)
      return body[1];
    return random_bit;
  endfunction

  // Bits that match with the pattern taken at an offset and an inversion, stopping at the first mismatch
  function automatic int match_length(input int offset, input logic invert);
    int index;
    for (index = 0; index < pattern && offset + index < total; index++)
      if ((seen[offset + index] ^ invert) !== sent[index])
        return index;
    return index;
  endfunction

  // Find the offset that carries the whole pattern, then check it against the netlist
  task automatic finish();
    for (int offset = 1; offset + pattern <= total && measured < 0; offset++)
      for (int invert = 0; invert < 2; invert++)
        if (measured < 0 && match_length(offset, 1'(invert)) == pattern) begin
          measured = offset;
          parity = invert;
        end
    if (measured < 0) begin
      mismatches = pattern - match_length(expected_length, 1'(expected_inversions % 2));
      $display("scan chain %0d FAIL: no offset carries the %0d-bit pattern (at the netlist's length %0d, the first %0d bits match)",
               INDEX, pattern, expected_length, pattern - mismatches);
      errors++;
    end else begin
      checked = pattern;
      $display("scan chain %0d: %0d flops measured (netlist %0d), output inverted %0d (netlist %0d), %0d pattern bits intact",
               INDEX, measured, expected_length, parity, expected_inversions % 2, checked);
      if (measured != expected_length || parity != expected_inversions % 2) begin
        $display("scan chain %0d FAIL: length or inversion differs from the netlist", INDEX);
        errors++;
      end
    end
    done = 1'b1;
  endtask

  always @(negedge clk) begin
    if (!done) begin
      if (count == 0) begin
        pattern = expected_length + padding;
        total = 2 * expected_length + 2 * padding;
        if (expected_length <= 0) begin
          $display("scan chain %0d FAIL: no length traced in the netlist", INDEX);
          errors++;
          done = 1'b1;
        end else if (total > HISTORY) begin
          $display("scan chain %0d FAIL: %0d shift cycles exceed the bench's history of %0d", INDEX, total, HISTORY);
          errors++;
          done = 1'b1;
        end
      end

      // sample the output, then drive the next bit
      if (!done) begin
        seen[count] = scan_out;
        if (count == total - 1) begin
          finish();
        end else begin
          noise = 1'($urandom);
          scan_in = count < pattern ? pattern_bit(count, noise) : noise;
          sent[count] = scan_in;
          count++;
        end
      end
    end
  end

endmodule
