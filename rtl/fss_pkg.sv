// Sizes, field helpers and compare rules shared by the table datapath.
package fss_pkg;

  // Units use a part of the package each, and the field helpers take whole words.
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // SIZES
  localparam int STASH_DEPTH = 40;  // 16 to 40
  localparam int STASH_INDEX_BITS = $clog2(STASH_DEPTH);

  localparam int KEY_BITS = 104;
  localparam int BACKEND_BITS = 14;
  localparam int VERSION_BITS = 10;
  localparam int RECORD_BITS = 128;
  localparam int SIGNATURE_BITS = 36;
  localparam int INDEX_BITS = 10;
  localparam int ENTRY_BITS = 64;
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int SEQ_BITS = 14;     // sequence bits kept in a tombstone

  localparam logic [BACKEND_BITS-1:0] DELETE_BACKEND = 14'h3fff;

  // Major release in [15:8], minor in [7:0], as the base layers give it
  localparam logic [15:0] REVISION = 16'h0301;

  // TABLE ENTRY STATE BITS
  localparam int STATE_LIVE = 0;
  localparam int STATE_TOMBSTONE = 1;
  localparam int STATE_PEER = 2;

  // RECORD FIELDS
  function automatic logic [KEY_BITS-1:0] record_key(input logic [RECORD_BITS-1:0] record);
    return record[127:24];
  endfunction

  function automatic logic [BACKEND_BITS-1:0] record_backend(input logic [RECORD_BITS-1:0] record);
    return record[23:10];
  endfunction

  function automatic logic [VERSION_BITS-1:0] record_version(input logic [RECORD_BITS-1:0] record);
    return record[9:0];
  endfunction

  function automatic logic record_is_delete(input logic [RECORD_BITS-1:0] record);
    return record[23:10] == DELETE_BACKEND;
  endfunction

  // ENTRY FIELDS
  function automatic logic [SIGNATURE_BITS-1:0] entry_signature(input logic [ENTRY_BITS-1:0] entry);
    return entry[63:28];
  endfunction

  function automatic logic [BACKEND_BITS-1:0] entry_backend(input logic [ENTRY_BITS-1:0] entry);
    return entry[27:14];
  endfunction

  function automatic logic [VERSION_BITS-1:0] entry_version(input logic [ENTRY_BITS-1:0] entry);
    return entry[13:4];
  endfunction

  function automatic logic [3:0] entry_state(input logic [ENTRY_BITS-1:0] entry);
    return entry[3:0];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_entry(
    input logic [SIGNATURE_BITS-1:0] signature,
    input logic [BACKEND_BITS-1:0]   backend,
    input logic [VERSION_BITS-1:0]   version,
    input logic                      live,
    input logic                      tombstone,
    input logic                      peer
  );
    return {signature, backend, version, 1'b0, peer, tombstone, live};
  endfunction

  // VERSION RULE
  // At a distance of exactly 512 the version with bit 9 set counts as newer,
  // so that both units of a pair settle on the same entry.
  function automatic logic version_newer(
    input logic [VERSION_BITS-1:0] a,
    input logic [VERSION_BITS-1:0] b
  );
    logic [VERSION_BITS-1:0] distance;
    distance = a - b;
    return (distance != '0 && !distance[VERSION_BITS-1]) ||
           (distance == 10'h200 && a[VERSION_BITS-1]);
  endfunction

  function automatic logic record_wins(
    input logic [VERSION_BITS-1:0] record_ver,
    input logic [BACKEND_BITS-1:0] record_be,
    input logic [VERSION_BITS-1:0] stored_ver,
    input logic [BACKEND_BITS-1:0] stored_be
  );
    return version_newer(record_ver, stored_ver) ||
           (record_ver == stored_ver && record_be > stored_be);
  endfunction

  // TOMBSTONE WINDOW
  // A tombstone stays while its sequence number lies in the window of records
  // pushed but not acknowledged, from start up to but not including next.
  function automatic logic sequence_unacknowledged(
    input logic [SEQ_BITS-1:0] stored_sequence,
    input logic [SEQ_BITS-1:0] window_start,
    input logic [SEQ_BITS-1:0] window_next,
    input logic                window_wraps
  );
    logic above_start;
    logic below_next;
    above_start = stored_sequence >= window_start;
    below_next  = stored_sequence < window_next;
    return window_wraps ? (above_start | below_next) : (above_start & below_next);
  endfunction

  // HASH
  function automatic logic [INDEX_BITS-1:0] bucket_index(
    input logic [KEY_BITS-1:0] key,
    input int                  way
  );
    logic [KEY_BITS-1:0]   rotated;
    logic [109:0]          padded;
    logic [INDEX_BITS-1:0] chunk;
    logic [INDEX_BITS-1:0] index;
    logic [4*INDEX_BITS-1:0] salt;
    int                    shift;
    salt = {10'h0F0, 10'h3C3, 10'h15A, 10'h2A5};
    shift = 17 * way;
    rotated = (key << shift) | (key >> (KEY_BITS - shift));
    padded = {6'b0, rotated};
    index = salt[INDEX_BITS*way +: INDEX_BITS];
    for (int j = 0; j < 11; j++) begin
      chunk = padded[INDEX_BITS*j +: INDEX_BITS];
      index ^= (chunk << (j % 10)) | (chunk >> (INDEX_BITS - (j % 10)));
    end
    return index;
  endfunction

  function automatic logic [SIGNATURE_BITS-1:0] key_signature(input logic [KEY_BITS-1:0] key);
    logic [107:0] padded;
    logic [SIGNATURE_BITS-1:0] low;
    logic [SIGNATURE_BITS-1:0] middle;
    logic [SIGNATURE_BITS-1:0] high;
    padded = {4'b0, key};
    low = padded[35:0];
    middle = padded[71:36];
    high = padded[107:72];
    return low ^ {middle[24:0], middle[35:25]} ^ {high[13:0], high[35:14]} ^ 36'h9E3779B97;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
