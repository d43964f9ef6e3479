module hagg_hash (
  input  logic [63:0] key,
  output logic [1:0]  partition,
  output logic [7:0]  set
);

  logic [9:0] fold;

  assign fold = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]};

  assign partition = fold[9:8];
  assign set       = fold[7:0];

endmodule
