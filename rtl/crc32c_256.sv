// CRC-32C (Castagnoli, reflected) advanced over one 256-bit beat, bit 0 first.
module crc32c_256 (
  input  logic [31:0]  crc_in,
  input  logic [255:0] data,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // BIT-SERIAL REFERENCE
  function automatic logic [31:0] serial(input logic [31:0] crc, input logic [255:0] bits);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 256; i++) begin
      if (value[0] ^ bits[i])
        value = (value >> 1) ^ POLYNOMIAL;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // XOR MASKS PER OUTPUT BIT
  function automatic logic [31:0][255:0] data_masks();
    logic [31:0][255:0] masks;
    logic [31:0] column;
    for (int i = 0; i < 256; i++) begin
      column = serial(32'h0, 256'(1) << i);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        masks[bit_index][i] = column[bit_index];
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = serial(32'(1) << i, 256'h0);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        masks[bit_index][i] = column[bit_index];
    end
    return masks;
  endfunction

  localparam logic [31:0][255:0] DATA_MASK = data_masks();
  localparam logic [31:0][31:0] STATE_MASK = state_masks();

  // PARITY TREES
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    assign crc_out[bit_index] = (^(data & DATA_MASK[bit_index])) ^ (^(crc_in & STATE_MASK[bit_index]));
  end

endmodule
