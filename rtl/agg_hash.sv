module agg_hash (
  input  logic [63:0] key,
  output logic [1:0]  bank,
  output logic [7:0]  slot
);

  logic [9:0] fold;

  assign fold = key[9:0]
              ^ key[19:10]
              ^ key[29:20]
              ^ key[39:30]
              ^ key[49:40]
              ^ key[59:50]
              ^ {6'b0, key[63:60]};

  assign bank = fold[1:0];
  assign slot = fold[9:2];

endmodule
