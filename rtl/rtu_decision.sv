// =============================================================================
// rtu_decision.sv : decision FIFO, output register and header credit
// =============================================================================
module rtu_decision
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Header credit
  input  logic        accepted,
  input  logic        table_slot,
  output logic        hdr_ready,

  // Decision written at E6
  input  logic        decision_valid,
  input  logic        decision_drop,
  input  logic [5:0]  decision_port,
  input  logic [2:0]  decision_vl,
  input  logic [31:0] decision_desc,

  // Crossbar scheduler
  output logic        dec_valid,
  output logic        dec_drop,
  output logic [5:0]  dec_port,
  output logic [2:0]  dec_vl,
  output logic [31:0] dec_desc,
  input  logic        dec_ready
);

  // The stage holds the output register, the head register and the entries
  // behind them, DEC_FIFO_DEPTH in all besides the output register.
  localparam int DEPTH        = DEC_FIFO_DEPTH;
  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic        drop;
    logic [5:0]  port;
    logic [2:0]  vl;
    logic [31:0] desc;
  } decision_t;

  decision_t incoming;

  assign incoming = '{drop: decision_drop, port: decision_port, vl: decision_vl, desc: decision_desc};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Every decision is written at the tail, also when it moves on at once to
  // the head or output register. Such a bypass only advances the read
  // pointer, which keeps dec_ready out of the write enables.
  decision_t               entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [ENTRIES-1:0]      stored;
  logic                    stored_any;
  decision_t               oldest;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic      entry_clk;
    decision_t stored_decision;

    rtu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (decision_valid && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_decision <= incoming;
    end

    assign entry[i] = stored_decision;
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest |= (read_pointer == POINTER_BITS'(i)) ? entry[i] : '0;
    end
  end

  assign write_pointer_next = (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next  = (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  assign stored_any         = stored[0];

  // ---------------------------------------------------------------------------
  // Head and output registers
  // ---------------------------------------------------------------------------
  // dec_ready acts in the cycle of the transfer. It only selects between next
  // values that come from registers or from the decision written at E6, so
  // that its path is a buffer tree and one multiplexer. The head register
  // holds the oldest decision behind the output register, and the entries
  // hold decisions only while the head is full.
  logic      head_valid;
  decision_t head;
  logic      load;
  logic      out_available;
  decision_t out_next;
  decision_t head_if_load;
  decision_t head_if_hold;

  assign load          = !dec_valid || dec_ready;
  assign out_available = head_valid || decision_valid;
  assign out_next      = head_valid ? head : incoming;
  assign head_if_load  = stored_any ? oldest : incoming;
  assign head_if_hold  = head_valid ? head : incoming;

  // The output holds its last decision while dec_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_drop  <= 1'b0;
      dec_port  <= '0;
      dec_vl    <= '0;
      dec_desc  <= '0;
    end else if (load) begin
      dec_valid <= out_available;
      if (out_available) begin
        {dec_drop, dec_port, dec_vl, dec_desc} <= out_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= head_valid && (stored_any || decision_valid);
    end else begin
      head_valid <= head_valid || decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    head <= load ? head_if_load : head_if_hold;
  end

  // Pointers and count. The count is a thermometer code, so that no adder
  // follows the dec_ready select.
  logic                    advance_if_load;
  logic                    advance_if_hold;
  logic [POINTER_BITS-1:0] read_if_load;
  logic [POINTER_BITS-1:0] read_if_hold;
  logic [ENTRIES-1:0]      stored_if_load;
  logic [ENTRIES-1:0]      stored_if_hold;

  function automatic logic [ENTRIES-1:0] count_step(logic [ENTRIES-1:0] count, logic up, logic down);
    if (up && !down) begin
      return {count[ENTRIES-2:0], 1'b1};
    end
    if (down && !up) begin
      return {1'b0, count[ENTRIES-1:1]};
    end
    return count;
  endfunction

  assign advance_if_load = stored_any || decision_valid;
  assign advance_if_hold = !head_valid && decision_valid;
  assign read_if_load    = advance_if_load ? read_pointer_next : read_pointer;
  assign read_if_hold    = advance_if_hold ? read_pointer_next : read_pointer;
  assign stored_if_load  = count_step(stored, decision_valid, advance_if_load);
  assign stored_if_hold  = count_step(stored, decision_valid, advance_if_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (decision_valid) begin
        write_pointer <= write_pointer_next;
      end
      read_pointer <= load ? read_if_load : read_if_hold;
      stored       <= load ? stored_if_load : stored_if_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Header credit
  // ---------------------------------------------------------------------------
  // The count holds every header accepted and not yet transferred. Transfers
  // are counted from a registered copy of dec_ready, a cycle late, so that the
  // pin drives no adder. hdr_ready rises only if the stage can hold all of
  // them, the header that may be accepted at this edge and one more.
  localparam int CREDIT_BITS = $clog2(DEPTH + 2);

  logic [CREDIT_BITS-1:0] in_flight;
  logic [CREDIT_BITS-1:0] in_flight_next;
  logic                   transferred;
  logic                   room;

  assign in_flight_next = in_flight + CREDIT_BITS'(accepted) - CREDIT_BITS'(transferred);
  assign room           = ({1'b0, in_flight_next} + (CREDIT_BITS + 1)'(hdr_ready)) < (CREDIT_BITS + 1)'(DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight   <= '0;
      transferred <= 1'b0;
      hdr_ready   <= 1'b0;
    end else begin
      in_flight   <= in_flight_next;
      transferred <= dec_valid && dec_ready;
      hdr_ready   <= room && !table_slot;
    end
  end

endmodule
