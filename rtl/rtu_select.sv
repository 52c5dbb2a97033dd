// =============================================================================
// rtu_select.sv : candidate status and port choice
// =============================================================================
module rtu_select
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Status copy in slot order, as registered at the partition pins
  input  logic [511:0]               status_copy,

  // Candidates from the lookup, registered at E4
  input  logic                       candidate_stage_valid,
  input  logic                       candidate_stage_drop,
  input  logic [5:0]                 static_port,
  input  logic [CANDIDATES-1:0]      candidate_valid,
  input  logic [CANDIDATES-1:0][5:0] candidate_port,
  input  logic [CANDIDATES-1:0][2:0] candidate_slot,
  input  logic [2:0]                 candidate_stage_vl,
  input  logic [1:0]                 candidate_stage_hash,
  input  logic [31:0]                candidate_stage_desc,

  // Decision, written to the decision stage at E6
  output logic                       decision_valid,
  output logic                       decision_drop,
  output logic [5:0]                 decision_port,
  output logic [2:0]                 decision_vl,
  output logic [31:0]                decision_desc,

  // Port choice for the limiter, registered at E6
  output logic                       choice_valid,
  output logic [5:0]                 choice_port
);

  // ---------------------------------------------------------------------------
  // E5: candidate status
  // ---------------------------------------------------------------------------
  // The multiplexers leave room in their cycle, so the candidates' ranks are
  // compared there, and E5 holds one greater and one less bit for each pair.
  // A rank puts credit above inverted depth, and the highest rank wins.
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  function automatic int pair(int low, int high);
    return low * CANDIDATES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [CANDIDATES-1:0][7:0] status;
  logic [CANDIDATES-1:0][7:0] rank;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_rank
    assign status[i] = status_copy[64*candidate_slot[i] + 8*candidate_port[i][2:0] +: 8];
    assign rank[i]   = {status[i][7:4], ~status[i][3:0]};
  end

  logic                       e5_valid;
  logic                       e5_drop;
  logic [5:0]                 e5_static_port;
  logic [CANDIDATES-1:0]      e5_candidate_valid;
  logic [CANDIDATES-1:0][5:0] e5_candidate_port;
  logic [PAIRS-1:0]           e5_greater;
  logic [PAIRS-1:0]           e5_less;
  logic [2:0]                 e5_vl;
  logic [1:0]                 e5_hash;
  logic [31:0]                e5_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid           <= 1'b0;
      e5_candidate_valid <= '0;
    end else begin
      e5_valid           <= candidate_stage_valid;
      e5_candidate_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    e5_drop           <= candidate_stage_drop;
    e5_static_port    <= static_port;
    e5_candidate_port <= candidate_port;
    e5_vl             <= candidate_stage_vl;
    e5_hash           <= candidate_stage_hash;
    e5_desc           <= candidate_stage_desc;
    for (int low = 0; low < CANDIDATES; low++) begin
      for (int high = low + 1; high < CANDIDATES; high++) begin
        e5_greater[pair(low, high)] <= rank[low] > rank[high];
        e5_less[pair(low, high)]    <= rank[low] < rank[high];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E6: choice
  // ---------------------------------------------------------------------------
  logic [3:0] tied;
  logic [3:0] winner;
  logic [5:0] adaptive_port;
  logic [5:0] chosen_port;

  // A valid candidate is tied for the best unless a valid one outranks it
  always_comb begin
    tied = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      tied[i] = e5_candidate_valid[i];
      for (int j = 0; j < i; j++) begin
        if (e5_candidate_valid[j] && e5_greater[pair(j, i)]) begin
          tied[i] = 1'b0;
        end
      end
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (e5_candidate_valid[j] && e5_less[pair(i, j)]) begin
          tied[i] = 1'b0;
        end
      end
    end
  end

  // Tie-break from candidate h[1:0] upwards, modulo 4
  always_comb begin
    logic [1:0] index;
    logic       found;

    winner = '0;
    found  = 1'b0;
    for (int step = 0; step < 4; step++) begin
      index = e5_hash + 2'(step);
      if (!found && tied[index]) begin
        winner[index] = 1'b1;
        found         = 1'b1;
      end
    end
  end

  always_comb begin
    adaptive_port = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      adaptive_port |= winner[i] ? e5_candidate_port[i] : '0;
    end
  end

  assign chosen_port = (e5_candidate_valid != '0) ? adaptive_port : e5_static_port;

  assign decision_valid = e5_valid;
  assign decision_drop  = e5_drop;
  assign decision_port  = e5_drop ? '0 : chosen_port;
  assign decision_vl    = e5_vl;
  assign decision_desc  = e5_desc;

  // ---------------------------------------------------------------------------
  // Port choice
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_port  <= '0;
    end else begin
      choice_valid <= e5_valid && !e5_drop;
      if (e5_valid && !e5_drop) begin
        choice_port <= chosen_port;
      end
    end
  end

endmodule
