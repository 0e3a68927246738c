// SEC-DED check bits and beat parity of one burst of DQ data.
module pc_ecc_encode import hte_pkg::*; (
  input  logic [DQ_LANES*BEATS-1:0] dq,
  output logic [ECC_LANES*BEATS-1:0] ecc,
  output logic [PARITY_LANES*BEATS-1:0] parity
);

  localparam int CODEWORDS = BEATS / 2;
  localparam int CODEWORD_DATA = 2 * DQ_LANES;

  // Data bit i sits at the i-th position of 1 to 71 that is not a power of two.
  function automatic logic [7:0] check_bits(input logic [CODEWORD_DATA-1:0] data);
    logic [7:0] check;
    int position;
    check = '0;
    position = 2;
    for (int index = 0; index < CODEWORD_DATA; index++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      for (int k = 0; k < 7; k++) begin
        if (position[k]) begin
          check[k] = check[k] ^ data[index];
        end
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // CHECK BITS
  always_comb begin
    logic [CODEWORD_DATA-1:0] data;
    logic [7:0] check;
    ecc = '0;
    for (int word = 0; word < CODEWORDS; word++) begin
      for (int lane = 0; lane < DQ_LANES; lane++) begin
        data[lane] = dq[BEATS * lane + 2 * word];
        data[DQ_LANES + lane] = dq[BEATS * lane + 2 * word + 1];
      end
      check = check_bits(data);
      for (int m = 0; m < ECC_LANES; m++) begin
        ecc[BEATS * m + 2 * word] = check[m];
        ecc[BEATS * m + 2 * word + 1] = check[m + 4];
      end
    end
  end

  // PARITY
  always_comb begin
    parity = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < DQ_LANES / 2; lane++) begin
        parity[beat] = parity[beat] ^ dq[BEATS * lane + beat];
        parity[BEATS + beat] = parity[BEATS + beat] ^ dq[BEATS * (lane + DQ_LANES / 2) + beat];
      end
    end
  end

endmodule
