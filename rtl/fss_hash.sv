// Registered bucket indices and signature of one key.
module fss_hash
  import fss_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                enable,
  input  logic [KEY_BITS-1:0]                 key,
  output logic [WAYS-1:0][INDEX_BITS-1:0]     index,
  output logic [SIGNATURE_BITS-1:0]           signature
);

  // XOR NETWORK
  logic [WAYS-1:0][INDEX_BITS-1:0] index_next;
  logic [SIGNATURE_BITS-1:0]       signature_next;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign index_next[way] = bucket_index(key, way);
  end

  assign signature_next = key_signature(key);

  // HASH REGISTER
  // No reset, so the gate follows the load alone.
  logic hash_clk;

  fss_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    index     <= index_next;
    signature <= signature_next;
  end

endmodule
