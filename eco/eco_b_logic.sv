// ECO B noise select, synthesized alone and copied into the routed A0 top.
// The sums and residues come from scan flops that have only QN, so they
// enter inverted.
module eco_b_logic #(
  parameter int SUM_WIDTH = 42
) (
  input  logic [SUM_WIDTH-1:0] lead_inverted,
  input  logic [1:0]           lead_res_inverted,
  input  logic [SUM_WIDTH-1:0] trail_inverted,
  input  logic [1:0]           trail_res_inverted,
  output logic [SUM_WIDTH:0]   noise_next,
  output logic [1:0]           noise_res_next
);

  logic [SUM_WIDTH-1:0] lead;
  logic [1:0]           lead_res;
  logic [SUM_WIDTH-1:0] trail;
  logic [1:0]           trail_res;
  logic                 lead_chosen;

  assign lead      = ~lead_inverted;
  assign lead_res  = ~lead_res_inverted;
  assign trail     = ~trail_inverted;
  assign trail_res = ~trail_res_inverted;

  assign lead_chosen    = lead >= trail;
  assign noise_next     = {1'b0, lead_chosen ? lead : trail};
  assign noise_res_next = lead_chosen ? lead_res : trail_res;

endmodule
