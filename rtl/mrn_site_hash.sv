module mrn_site_hash (
  // bits 26 to 24 do not enter the store-site hash
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0] address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  index,
  output logic [14:0] tag
);

  assign index = address[8:0] ^ address[17:9];
  assign tag = address[23:9] ^ address[41:27];

endmodule
