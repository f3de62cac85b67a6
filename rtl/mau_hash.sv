module mau_hash
  import mau_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0] seed,
  output logic [7:0]          row
);

  logic [KEY_BITS-1:0] mixed;

  assign mixed = key ^ seed;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = mixed[i] ^ mixed[i+8] ^ mixed[i+16] ^ mixed[i+24] ^ mixed[i+32];
    end
  end

endmodule
