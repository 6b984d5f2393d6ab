// ----------------------------------------------------------------------
// wob_pkg.sv  Sizes and field widths shared by every unit
// ----------------------------------------------------------------------

package wob_pkg;

  // Sizing
  localparam int SLICE_ENTRIES = 96;
  localparam int ENTRY_BITS    = $clog2(SLICE_ENTRIES);
  localparam int SLICES        = 4;
  localparam int STREAMS       = 128;
  localparam int SLICE_STREAMS = STREAMS / SLICES;
  localparam int SLOTS         = 128;
  localparam int WINDOW        = 4;

  // Field widths
  localparam int DATA_BITS     = 512;
  localparam int BE_BITS       = 64;
  localparam int ADDR_BITS     = 64;
  localparam int VPN_BITS      = 52;
  localparam int PPN_BITS      = 40;
  localparam int LINE_BITS     = 6;
  localparam int RID_BITS      = 16;
  localparam int PASID_BITS    = 20;
  localparam int IDENTITY_BITS = 1 + PASID_BITS + RID_BITS;
  localparam int STREAM_BITS   = $clog2(STREAMS);
  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int INDEX_BITS    = $clog2(SLICE_STREAMS);
  localparam int OWNER_BITS    = IDENTITY_BITS - STREAM_BITS;
  localparam int HOP_BITS      = $clog2(SLICES);

endpackage
