// One CRC-32 step over a whole dword, bit 31 first.
module ingress_crc32 (
  input  wire [31:0] state,
  input  wire [31:0] data,
  output wire [31:0] next_state
);

  wire [31:0] mix;

  assign mix = state ^ data;

  // The step for polynomial 0x04C11DB7 is linear in state xor data, so each bit is one XOR tree
  assign next_state[0] = ^(mix & 32'hf7011641);
  assign next_state[1] = ^(mix & 32'h19033ac3);
  assign next_state[2] = ^(mix & 32'hc50763c7);
  assign next_state[3] = ^(mix & 32'h8a0ec78e);
  assign next_state[4] = ^(mix & 32'he31c995d);
  assign next_state[5] = ^(mix & 32'h313824fb);
  assign next_state[6] = ^(mix & 32'h627049f6);
  assign next_state[7] = ^(mix & 32'h33e185ad);
  assign next_state[8] = ^(mix & 32'h90c21d1b);
  assign next_state[9] = ^(mix & 32'h21843a36);
  assign next_state[10] = ^(mix & 32'hb409622d);
  assign next_state[11] = ^(mix & 32'h9f13d21b);
  assign next_state[12] = ^(mix & 32'hc926b277);
  assign next_state[13] = ^(mix & 32'h924d64ee);
  assign next_state[14] = ^(mix & 32'h249ac9dc);
  assign next_state[15] = ^(mix & 32'h493593b8);
  assign next_state[16] = ^(mix & 32'h656a3131);
  assign next_state[17] = ^(mix & 32'hcad46262);
  assign next_state[18] = ^(mix & 32'h95a8c4c4);
  assign next_state[19] = ^(mix & 32'h2b518988);
  assign next_state[20] = ^(mix & 32'h56a31310);
  assign next_state[21] = ^(mix & 32'had462620);
  assign next_state[22] = ^(mix & 32'had8d5a01);
  assign next_state[23] = ^(mix & 32'hac1ba243);
  assign next_state[24] = ^(mix & 32'h58374486);
  assign next_state[25] = ^(mix & 32'hb06e890c);
  assign next_state[26] = ^(mix & 32'h97dc0459);
  assign next_state[27] = ^(mix & 32'h2fb808b2);
  assign next_state[28] = ^(mix & 32'h5f701164);
  assign next_state[29] = ^(mix & 32'hbee022c8);
  assign next_state[30] = ^(mix & 32'h7dc04590);
  assign next_state[31] = ^(mix & 32'hfb808b20);

endmodule
