// ----------------------------------------------------------------------
// wob_slice_store.sv  Payload, byte-enable and header memories
// ----------------------------------------------------------------------

module wob_slice_store
  import wob_pkg::*;
(
  input  logic                  clk,
  input  logic                  payload_write,
  input  logic [ENTRY_BITS-1:0] payload_entry,
  input  logic [DATA_BITS-1:0]  payload_data,
  input  logic [BE_BITS-1:0]    payload_be,
  input  logic                  header_write,
  input  logic [ENTRY_BITS-1:0] header_entry,
  input  logic [RID_BITS-1:0]   header_rid,
  input  logic [PASID_BITS-1:0] header_pasid,
  input  logic                  header_pasid_valid,
  input  logic [LINE_BITS-1:0]  header_line,
  input  logic [SLOT_BITS-1:0]  header_slot,
  input  logic                  read,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [DATA_BITS-1:0]  read_data,
  output logic [BE_BITS-1:0]    read_be,
  output logic [LINE_BITS-1:0]  read_line
);

  localparam int LANES       = DATA_BITS / 64;
  localparam int HEADER_BITS = RID_BITS + PASID_BITS + 1 + LINE_BITS + SLOT_BITS;

  logic [63:0] header_word;
  logic [63:0] header_read;
  logic [63:0] unused_header;

  // Payload
  for (genvar lane = 0; lane < LANES; lane++) begin : g_data
    wob_slice_field u_field (
      .clk         (clk),
      .write       (payload_write),
      .write_entry (payload_entry),
      .write_data  (payload_data[lane*64 +: 64]),
      .read        (read),
      .read_entry  (read_entry),
      .read_data   (read_data[lane*64 +: 64])
    );
  end

  // Byte enables
  wob_slice_field u_be (
    .clk         (clk),
    .write       (payload_write),
    .write_entry (payload_entry),
    .write_data  (payload_be),
    .read        (read),
    .read_entry  (read_entry),
    .read_data   (read_be)
  );

  // Header, of which the egress uses only the line
  assign header_word = {
    {(64 - HEADER_BITS){1'b0}},
    header_rid,
    header_pasid,
    header_pasid_valid,
    header_line,
    header_slot
  };

  wob_slice_field u_header (
    .clk         (clk),
    .write       (header_write),
    .write_entry (header_entry),
    .write_data  (header_word),
    .read        (read),
    .read_entry  (read_entry),
    .read_data   (header_read)
  );

  assign read_line     = header_read[SLOT_BITS +: LINE_BITS];
  assign unused_header = header_read;

endmodule
