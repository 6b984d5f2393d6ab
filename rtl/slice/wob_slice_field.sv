// ----------------------------------------------------------------------
// wob_slice_field.sv  One 64-bit field of every slice entry
// ----------------------------------------------------------------------

module wob_slice_field
  import wob_pkg::*;
(
  input  logic                  clk,
  input  logic                  write,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [63:0]           write_data,
  input  logic                  read,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [63:0]           read_data
);

  if (SLICE_ENTRIES <= 128) begin : g_single

    // One macro, rows above SLICE_ENTRIES unused
    wob_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (read),
      .rd_addr (7'(read_entry)),
      .rd_data (read_data),
      .wr_en   (write),
      .wr_addr (7'(write_entry)),
      .wr_data (write_data)
    );

  end else begin : g_split

    // Two macros split by the top entry bit. The upper one is 64 rows deep
    // when the entries above 128 fit.
    localparam int TOP = ENTRY_BITS - 1;

    logic        upper_read;
    logic [63:0] lower_data;
    logic [63:0] upper_data;

    wob_sram_128x64 u_lower (
      .clk     (clk),
      .rd_en   (read && !read_entry[TOP]),
      .rd_addr (read_entry[6:0]),
      .rd_data (lower_data),
      .wr_en   (write && !write_entry[TOP]),
      .wr_addr (write_entry[6:0]),
      .wr_data (write_data)
    );

    if (SLICE_ENTRIES <= 192) begin : g_upper_64
      wob_sram_64x64 u_upper (
        .clk     (clk),
        .rd_en   (read && read_entry[TOP]),
        .rd_addr (read_entry[5:0]),
        .rd_data (upper_data),
        .wr_en   (write && write_entry[TOP]),
        .wr_addr (write_entry[5:0]),
        .wr_data (write_data)
      );
    end else begin : g_upper_128
      wob_sram_128x64 u_upper (
        .clk     (clk),
        .rd_en   (read && read_entry[TOP]),
        .rd_addr (read_entry[6:0]),
        .rd_data (upper_data),
        .wr_en   (write && write_entry[TOP]),
        .wr_addr (write_entry[6:0]),
        .wr_data (write_data)
      );
    end

    // Bank of the last read
    always_ff @(posedge clk) begin
      if (read) begin
        upper_read <= read_entry[TOP];
      end
    end

    assign read_data = upper_read ? upper_data : lower_data;

  end

endmodule
