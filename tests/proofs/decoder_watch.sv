// Decoder fixed code watch

module infl_decoder_watch (
  input  logic fixed,
  input  logic building
);

  // Kept as a named net so that the proof pairs it across both decoders.
  (* keep *) logic fixed_while_building;

  assign fixed_while_building = fixed && building;

endmodule

// The decoder reads fixed_q only while it builds the code tables, and writes it on entry to that sequence.
`define INFL_BUILD_STATES (state_q[S_CODE_LENGTHS] || state_q[S_COMPUTE] || state_q[S_CODE_PLACE] || state_q[S_LENGTHS] || state_q[S_PLACE_READ] || state_q[S_PLACE_WAIT] || state_q[S_PLACE])

bind infl_decoder infl_decoder_watch u_watch (.fixed(fixed_q), .building(`INFL_BUILD_STATES));
bind infl_decoder_mutant infl_decoder_watch u_watch (.fixed(fixed_q), .building(`INFL_BUILD_STATES));
