// Scan chain pattern and check

package scan_chain_pkg;

  // One chain: a 16-bit LFSR pattern in, the same bits expected out after
  // exactly its length in shift cycles
  class scan_chain;
    string       name;
    int          length;
    int          pattern_bits;
    logic [15:0] state;
    logic        sent[$];
    logic        seen[$];
    int          matched = 0;
    int          mismatched = 0;
    int          unknown = 0;
    int          first_bad = -1;

    function new(string name, int length, int pattern_bits, logic [15:0] seed);
      this.name = name;
      this.length = length;
      this.pattern_bits = pattern_bits;
      this.state = seed;
    endfunction

    // Next input bit
    function logic next_in();
      logic bit_in;
      bit_in = state[0];
      sent.push_back(bit_in);
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      return bit_in;
    endfunction

    // Output bit of shift cycle k
    function void observe(int k, logic bit_out);
      seen.push_back(bit_out);
      if (k < length || k >= length + pattern_bits) return;
      if ($isunknown(bit_out)) unknown++;
      if (bit_out === sent[k - length]) begin
        matched++;
      end else begin
        mismatched++;
        if (first_bad < 0) first_bad = k;
      end
    endfunction

    // Shift at which the output follows the input over at least 64 bits
    function int measured_length();
      for (int shift = 1; shift + 64 <= seen.size(); shift++) begin
        int k;
        for (k = shift; k < seen.size(); k++) begin
          if (seen[k] !== sent[k - shift]) break;
        end
        if (k == seen.size()) return shift;
      end
      return -1;
    endfunction

    function bit passed();
      return mismatched == 0 && matched == pattern_bits;
    endfunction

    function void report();
      int found;
      if (passed()) begin
        $display("scan: %s length %0d PASS, %0d bits out as shifted in", name, length, matched);
        return;
      end
      found = measured_length();
      $display("scan: %s length %0d FAIL, %0d of %0d bits wrong (%0d unknown), first at cycle %0d, output follows the input %s",
               name, length, pattern_bits - matched, pattern_bits, unknown,
               first_bad, found < 0 ? "at no length" : $sformatf("at length %0d", found));
    endfunction
  endclass

endpackage
