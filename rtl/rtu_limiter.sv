// =============================================================================
// rtu_limiter.sv : port-choice counters and damp bits
// =============================================================================
module rtu_limiter
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              unit_id,

  // Partition choices, partition p in [p*W +: W]
  input  logic [UNIT_PORTS-1:0]   choice_valid,
  input  logic [6*UNIT_PORTS-1:0] choice_port,

  // Settings
  input  logic [7:0]              threshold,
  input  logic [3:0]              decay_shift,

  // Slot order
  output logic [PORTS-1:0]        damp
);

  // ---------------------------------------------------------------------------
  // C1: choices, port number turned into a slot index
  // ---------------------------------------------------------------------------
  logic [UNIT_PORTS-1:0]      choice_valid_q;
  logic [UNIT_PORTS-1:0][5:0] choice_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid_q <= '0;
      choice_index_q <= '0;
    end else begin
      for (int p = 0; p < UNIT_PORTS; p++) begin
        choice_valid_q[p] <= choice_valid[p];
        choice_index_q[p] <= {choice_port[6*p+3 +: 3] - unit_id, choice_port[6*p +: 3]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C2: number of partitions that chose each port
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0][3:0] count;
  logic [PORTS-1:0][3:0] count_q;

  for (genvar s = 0; s < PORTS; s++) begin : gen_count
    logic [UNIT_PORTS-1:0] hit;
    logic [3:0][1:0]       pair;
    logic [1:0][2:0]       quad;

    for (genvar p = 0; p < UNIT_PORTS; p++) begin : gen_hit
      assign hit[p] = choice_valid_q[p] && (choice_index_q[p] == 6'(s));
    end

    for (genvar i = 0; i < 4; i++) begin : gen_pair
      assign pair[i] = {1'b0, hit[2*i]} + {1'b0, hit[2*i+1]};
    end

    for (genvar i = 0; i < 2; i++) begin : gen_quad
      assign quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end

    assign count[s] = {1'b0, quad[0]} + {1'b0, quad[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count;
    end
  end

  // ---------------------------------------------------------------------------
  // Decay pulse
  // ---------------------------------------------------------------------------
  // The pulse is registered from the next cycle count, so it is high in exactly
  // the cycles whose count has its low decay_shift bits at zero. Fifteen bits
  // suffice because decay_shift examines at most 15.
  logic [14:0] cycle_count;
  logic [14:0] cycle_next;
  logic [14:0] decay_mask;
  logic        decay;

  assign cycle_next = cycle_count + 15'd1;
  assign decay_mask = 15'((16'd1 << decay_shift) - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      decay       <= 1'b1;
    end else begin
      cycle_count <= cycle_next;
      decay       <= (cycle_next & decay_mask) == '0;
    end
  end

  // ---------------------------------------------------------------------------
  // C3: counters
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0][7:0] counter;
  logic [PORTS-1:0][7:0] counter_next;

  // A sum of 256 or more saturates whatever the decay does, so the decay only
  // decrements the low byte. That decrement is written out as a borrow mask
  // built from the sum alone, so that the late decay pulse (fanout 64) meets
  // it in the last gates instead of entering the carry chain.
  for (genvar s = 0; s < PORTS; s++) begin : gen_counter
    logic       active;
    logic       decrement;
    logic [8:0] sum;
    logic [7:0] low_zero;
    logic [7:0] decayed;

    assign active = (counter[s] != '0) || (count_q[s] != '0);
    assign decrement = decay && active;
    assign sum = {1'b0, counter[s]} + {5'b0, count_q[s]};

    assign low_zero[0] = 1'b1;
    for (genvar b = 1; b < 8; b++) begin : gen_borrow
      assign low_zero[b] = low_zero[b-1] && !sum[b-1];
    end

    assign decayed = sum[7:0] ^ ({8{decrement}} & low_zero);
    assign counter_next[s] = sum[8] ? 8'hFF : decayed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Damp bits
  // ---------------------------------------------------------------------------
  // The compare is taken from the counter register rather than registered
  // after the update, which keeps it out of the counter's adder path. A damp
  // bit therefore changes at the same edge as its counter.
  for (genvar s = 0; s < PORTS; s++) begin : gen_damp
    assign damp[s] = counter[s] > threshold;
  end

endmodule
