// Nulled and erased events of the output bins
module irc_event_decode (
  input  logic       valid,
  input  logic [1:0] status,
  output logic [1:0] out_event
);

  assign out_event = {valid && (status == 2'd2), valid && (status == 2'd1)};

endmodule
