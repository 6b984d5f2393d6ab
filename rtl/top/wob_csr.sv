// ----------------------------------------------------------------------
// wob_csr.sv  Register port, clock crossing, control and counters
// ----------------------------------------------------------------------

module wob_csr
  import wob_pkg::*;
(
  // Register clock domain
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             ack_rst_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  // Core clock domain
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_rst_n,
  output logic [15:0]      age_limit,
  output logic             fence_request,
  input  logic             fence_busy,
  input  logic             fault_event,
  input  logic             stray_event,
  input  logic             request_event,
  input  logic             write_in_event,
  input  logic             write_out_event,
  input  logic [7:0]       credits_held,
  input  logic [SLOT_BITS:0] slots_available
);

  localparam logic [31:0] IDENTITY        = 32'h574F_4201;
  localparam logic [15:0] AGE_LIMIT_RESET = 16'h1000;
  localparam int          COUNTERS        = 5;
  localparam int          HOLDOFF_BITS    = 5;

  // Word addresses
  localparam logic [5:0] ID_WORD        = 6'h00;
  localparam logic [5:0] AGE_LIMIT_WORD = 6'h01;
  localparam logic [5:0] COUNTER_WORD   = 6'h02;
  localparam logic [5:0] STATUS_WORD    = 6'h07;
  localparam logic [5:0] FENCE_WORD     = 6'h08;

  // Register side
  logic                    request_flag;
  logic                    ack_held;
  logic                    ack_seen;
  logic                    start;
  logic                    capture;
  logic                    request_write;
  logic [5:0]              request_word;
  logic [31:0]             request_data;
  logic                    unused_bits;

  // Core side
  logic                    request_seen;
  logic                    ack_flag;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic                    access;
  logic [31:0]             read_value;
  logic [31:0]             core_rdata;
  logic [31:0]             counter [COUNTERS];
  logic [COUNTERS-1:0]     counter_event;
  logic [31:0]             status;

  // ======================================================================
  // Register clock side
  // ======================================================================

  // The crossing has its own four-phase handshake. Its request drops as soon
  // as the read data is captured, so the core never repeats an access that
  // the requester has already seen answered.
  assign start   = csr_req && !request_flag && !ack_held && !ack_seen;
  assign capture = request_flag && ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_flag <= 1'b0;
    end else if (start) begin
      request_flag <= 1'b1;
    end else if (capture) begin
      request_flag <= 1'b0;
    end
  end

  // The acknowledge is the port register itself. Its own synchronizer copy
  // clears it at the first edge of a register reset, an edge ahead of the
  // rest of this side, and it stays 0 until that side is out of reset.
  always_ff @(posedge reg_clk) begin
    if (!ack_rst_n || !reg_rst_n) begin
      ack_held <= 1'b0;
    end else if (capture) begin
      ack_held <= 1'b1;
    end else if (!csr_req && !ack_seen) begin
      ack_held <= 1'b0;
    end
  end

  // Crossing data, held stable while its flag is up and never reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= csr_write;
      request_word  <= csr_addr[7:2];
      request_data  <= csr_wdata;
    end
    if (capture) begin
      csr_rdata <= core_rdata;
    end
  end

  wob_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .in    (ack_flag),
    .out   (ack_seen)
  );

  assign csr_ack = ack_held;

  // Byte address bits and the upper half of a write
  assign unused_bits = ^{csr_addr[1:0], request_data[31:16]};

  // ======================================================================
  // Core clock side
  // ======================================================================

  wob_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (request_flag),
    .out   (request_seen)
  );

  // After a core reset the first access waits 31 cycles. An acknowledge cut
  // short by the reset may still be captured on the register side in that
  // time, and the read data must not change under it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (holdoff != '1) begin
      holdoff <= holdoff + 1'b1;
    end
  end

  assign access = request_seen && !ack_flag && holdoff == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_flag <= 1'b0;
    end else if (access) begin
      ack_flag <= 1'b1;
    end else if (!request_seen) begin
      ack_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // ======================================================================
  // Registers
  // ======================================================================

  assign status = {16'd0, 8'(slots_available), credits_held};

  always_comb begin
    read_value = '0;
    case (request_word)
      ID_WORD:        read_value = IDENTITY;
      AGE_LIMIT_WORD: read_value = {16'd0, age_limit};
      STATUS_WORD:    read_value = status;
      FENCE_WORD:     read_value = {31'd0, fence_request || fence_busy};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (request_word == COUNTER_WORD + 6'(index)) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_RESET;
    end else if (access && request_write && request_word == AGE_LIMIT_WORD) begin
      age_limit <= request_data[15:0];
    end
  end

  // A fence is a one-cycle pulse to the slot manager, which reports from
  // the next edge whether fenced slots still hold references
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_request <= 1'b0;
    end else begin
      fence_request <= access && request_write && request_word == FENCE_WORD && request_data[0];
    end
  end

  // A write clears a counter, and an event at the same edge is kept. Each
  // counter is two 16-bit halves. The upper half steps when the lower half
  // wraps, which a registered flag (lower half all ones) tells ahead of time.
  assign counter_event = {write_out_event, write_in_event, request_event, stray_event, fault_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        step;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    assign clear = access && request_write && request_word == COUNTER_WORD + 6'(index);
    assign step  = counter_event[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else if (clear) begin
        low      <= 16'(step);
        high     <= '0;
        low_full <= 1'b0;
      end else if (step) begin
        low      <= low + 1'b1;
        high     <= low_full ? high + 1'b1 : high;
        low_full <= low == 16'hFFFE;
      end
    end

    assign counter[index] = {high, low};

    low_full_exact : assert property (
      @(posedge clk) disable iff (!rst_n || !sync_rst_n) low_full == (low == 16'hFFFF)
    );
  end

endmodule
