// Scan pattern shared by the netlist and RTL benches
`timescale 1ns/1ps

package scan_pattern_pkg;

  localparam int CHAINS     = 6;
  localparam int RUN_LENGTH = 128;
  localparam int PRBS_TAIL  = 128;

  // Runs of ones and zeros, then a PRBS-23 that fills the longest chain and
  // runs on for PRBS_TAIL more cycles. Each chain starts the sequence from
  // its own state, so two chains crossed over show up too.
  function automatic int shift_cycles(int longest);
    return 2 * RUN_LENGTH + longest + PRBS_TAIL;
  endfunction

  function automatic logic [22:0] first_state(int chain);
    return 23'h5a5a5 + 23'h1f3d7 * (chain + 1);
  endfunction

  function automatic logic pattern_bit(int cycle, inout logic [22:0] lfsr);
    if (cycle < RUN_LENGTH)
      return 1'b1;
    if (cycle < 2 * RUN_LENGTH)
      return 1'b0;
    lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
    return lfsr[0];
  endfunction

  // Chain lengths from the plusargs that the chain list gives
  function automatic bit read_lengths(ref int lengths [CHAINS]);
    int chain_count;
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS) begin
      $error("the chain list gives %0d chains, the netlist has %0d scan ports", chain_count, CHAINS);
      return 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d", chain);
        return 0;
      end
    end
    return 1;
  endfunction

endpackage
