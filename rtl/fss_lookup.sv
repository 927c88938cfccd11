// Slot schedule, lookup port and lookup result select.
module fss_lookup
  import fss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            init_done,
  output logic [1:0]                      slot,

  // LOOKUP PORT
  input  logic                            lookup_valid,
  output logic                            lookup_ready,
  input  logic [KEY_BITS-1:0]             lookup_key,
  output logic                            result_valid,
  output logic [25:0]                     result_data,

  // TABLE
  output logic                            table_read,
  output logic [WAYS-1:0][INDEX_BITS-1:0] table_index,
  output logic [SIGNATURE_BITS-1:0]       table_signature,
  input  logic [1:0]                      block_hit,
  input  logic [1:0][24:0]                block_result,

  // STASH
  output logic [KEY_BITS-1:0]             stash_key,
  input  logic                            stash_hit,
  input  logic [24:0]                     stash_result,

  // EVENTS
  output logic                            ev_lookup,
  output logic                            ev_lookup_hit
);

  // SLOT COUNTER
  // Lookups own table slots 0 and 2, updates read in slot 1 and write in slot 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // KEY REGISTER
  // The key leaves for the hash register at the end of an even slot, so that
  // its table read falls in the next lookup slot. lookup_ready is registered
  // and is 1 only for an edge at which the key register is empty or leaving,
  // so no lookup waits more than one cycle for its slot. A second entry could
  // never be used without that wait growing to two cycles.
  logic                key_valid;
  logic                key_open;        // copy of lookup_ready for the key register
  logic [KEY_BITS-1:0] key;
  logic                port_push;
  logic                key_pop;
  logic                key_valid_next;

  assign port_push      = lookup_valid & key_open;
  assign key_pop        = key_valid & ~slot[0];
  assign key_valid_next = port_push | (key_valid & ~key_pop);

  always_ff @(posedge clk) begin
    if (key_open) begin
      key <= lookup_key;
    end
  end

  // The port register drives the port alone. Its copy takes the key
  // register's enable and the other internal loads, so that the port does
  // not wait behind their buffer tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid    <= 1'b0;
      lookup_ready <= 1'b0;
      key_open     <= 1'b0;
      ev_lookup    <= 1'b0;
    end else begin
      key_valid    <= key_valid_next;
      lookup_ready <= init_done & (~key_valid_next | slot[0]);
      key_open     <= init_done & (~key_valid_next | slot[0]);
      ev_lookup    <= port_push;
    end
  end

  ready_copy_equal: assert property (@(posedge clk) rst_n |=> key_open == lookup_ready);

  assign stash_key = key;

  // HASH REGISTER
  fss_hash u_hash (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (key_pop),
    .key       (key),
    .index     (table_index),
    .signature (table_signature)
  );

  // PIPELINE VALID
  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], key_pop};
    end
  end

  assign table_read = stage_valid[1];

  // STASH RESULT ALIGNMENT
  logic        stash_hit_data;
  logic [24:0] stash_result_data;
  logic        stash_hit_compare;
  logic [24:0] stash_result_compare;

  always_ff @(posedge clk) begin
    stash_hit_data       <= stash_hit;
    stash_result_data    <= stash_result;
    stash_hit_compare    <= stash_hit_data;
    stash_result_compare <= stash_result_data;
  end

  // RESULT SELECT
  // The table copy wins over the stash, since a migrating entry can sit in both.
  logic        result_hit;
  logic [24:0] result_payload;

  always_comb begin
    result_hit     = 1'b1;
    result_payload = '0;
    if (block_hit[0]) begin
      result_payload = block_result[0];
    end else if (block_hit[1]) begin
      result_payload = block_result[1];
    end else if (stash_hit_compare) begin
      result_payload = stash_result_compare;
    end else begin
      result_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_data   <= '0;
      ev_lookup_hit <= 1'b0;
    end else begin
      result_valid  <= stage_valid[5];
      result_data   <= stage_valid[5] ? {result_hit, result_payload} : '0;
      ev_lookup_hit <= stage_valid[5] & result_hit;
    end
  end

endmodule
