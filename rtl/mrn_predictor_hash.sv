module mrn_predictor_hash (
  input  logic [41:0] address,
  output logic [9:0]  set,
  output logic [17:0] tag
);

  assign set = address[9:0] ^ address[19:10] ^ address[29:20];
  assign tag = address[27:10] ^ {4'b0, address[41:28]};

endmodule
