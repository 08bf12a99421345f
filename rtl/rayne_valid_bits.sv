// ============================================================================
// rayne_valid_bits.sv  Valid flags of one cache beside its ways
// ============================================================================

module rayne_valid_bits #(
  parameter  int SETS       = 256,
  parameter  int WAYS       = 4,
  parameter  int GROUP_SETS = 16,
  localparam int SET_W      = $clog2(SETS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Read ports
  input  logic [SET_W-1:0] ahead_set,
  output logic [WAYS-1:0]  read_valid,
  input  logic [SET_W-1:0] query_set,
  output logic [WAYS-1:0]  query_valid,

  // Updates at the CMP edge
  input  logic             set_enable,
  input  logic [SET_W-1:0] set_set,
  input  logic [WAYS-1:0]  set_ways,
  input  logic             clear_enable,
  input  logic [SET_W-1:0] clear_set,
  input  logic [WAYS-1:0]  clear_ways,
  input  logic             clear_all
);

  localparam int GROUPS  = SETS / GROUP_SETS;
  localparam int GROUP_W = $clog2(GROUP_SETS);

  logic [WAYS-1:0] valid_q [SETS];

  assign query_valid = valid_q[query_set];

  // The flags of the set that the RAM stage holds are read a cycle early
  // and registered with the updates of this edge applied. The CMP stage
  // sees exactly the flags it would read at its own edge, without the wide
  // read multiplexer in its path.
  logic [WAYS-1:0] ahead_valid;

  always_comb begin
    ahead_valid = valid_q[ahead_set];
    if (set_enable & (set_set == ahead_set))
      ahead_valid = ahead_valid | set_ways;
    if (clear_enable & (clear_set == ahead_set))
      ahead_valid = ahead_valid & ~clear_ways;
  end

  always_ff @(posedge clk) begin
    if (rst | clear_all)
      read_valid <= '0;
    else
      read_valid <= ahead_valid;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic group_enable;

    assign group_enable = (set_enable & ((set_set >> GROUP_W) == SET_W'(g)))
                        | (clear_enable & ((clear_set >> GROUP_W) == SET_W'(g)))
                        | clear_all | rst;

    rayne_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar s = g * GROUP_SETS; s < (g + 1) * GROUP_SETS; s++) begin : g_set
      logic [WAYS-1:0] set_mask;
      logic [WAYS-1:0] clear_mask;

      assign set_mask   = (set_enable & (set_set == SET_W'(s))) ? set_ways : '0;
      assign clear_mask = (clear_enable & (clear_set == SET_W'(s))) ? clear_ways : '0;

      logic [WAYS-1:0] valid_set_q;

      always_ff @(posedge group_clk) begin
        if (rst | clear_all)
          valid_set_q <= '0;
        else
          valid_set_q <= (valid_set_q | set_mask) & ~clear_mask;
      end

      assign valid_q[s] = valid_set_q;
    end
  end

endmodule
