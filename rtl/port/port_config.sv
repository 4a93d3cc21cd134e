module port_config
  import aec_pkg::*;
(
  input  logic                 clock,
  input  logic [3:0]           edge_phase,
  input  logic                 cfg_soft_reset,
  input  logic [1:0]           cfg_far_en,
  input  logic [2:0]           cfg_adapt,
  input  logic [3:0]           cfg_mu_shift,
  input  logic [6:0]           cfg_lms_delay,
  input  logic [10:0]          cfg_dead_zone,
  input  logic [3:0]           cfg_ec_shift,
  input  logic [4*TX_W-1:0]    cfg_tx_level,
  output logic                 soft_reset,
  output logic [1:0]           far_en,
  output logic [6:0]           lms_delay,
  output logic [10:0]          dead_zone,
  output logic [3:0]           ec_shift,
  output logic [4*TX_W-1:0]    tx_level,
  output logic [2:0]           adapt_quarter,
  output logic [1:0]           far_en_quarter,
  output logic [15:0]          mu_step_quarter
);

  logic [2:0] adapt;
  logic [3:0] mu_shift;
  logic [15:0] mu_step;

  // core copies
  always_ff @(posedge clock) begin
    soft_reset <= cfg_soft_reset;
    far_en <= cfg_far_en;
    adapt <= cfg_adapt;
    mu_shift <= cfg_mu_shift;
    lms_delay <= cfg_lms_delay;
    dead_zone <= cfg_dead_zone;
    ec_shift <= cfg_ec_shift;
    tx_level <= cfg_tx_level;
  end

  // step size as a one-hot weight
  always_comb begin
    mu_step = '0;
    mu_step[mu_shift] = 1'b1;
  end

  // quarter copies
  // They load two edges after a quarter edge, so the tap registers never sample them as they change.
  always_ff @(posedge clock) begin
    if (edge_phase[2]) begin
      adapt_quarter <= adapt;
      far_en_quarter <= far_en;
      mu_step_quarter <= mu_step;
    end
  end

  assert property (@(posedge clock) disable iff (!$onehot(edge_phase)) edge_phase[0] |=> $stable({adapt_quarter, far_en_quarter, mu_step_quarter}));

endmodule
