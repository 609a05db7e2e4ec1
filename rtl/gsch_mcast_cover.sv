// ============================================================================
// gsch_mcast_cover.sv : multicast head cover check per CM
// ============================================================================
module gsch_mcast_cover
  import gsch_pkg::*;
#(
  parameter int MC_WINDOW = 4
) (
  input  logic [NUM_LINKS-1:0]                 avail,
  input  logic [MC_WINDOW-1:0][NUM_OM-1:0]     elig,
  output logic [MC_WINDOW-1:0][NUM_CM-1:0]     part,
  output logic [MC_WINDOW-1:0][NUM_CM-1:0]     full
);

  for (genvar h = 0; h < MC_WINDOW; h++) begin : g_head
    for (genvar m = 0; m < NUM_CM; m++) begin : g_cm

      logic [NUM_OM-1:0] links;

      assign links      = avail[NUM_OM*m +: NUM_OM];
      assign part[h][m] = |(elig[h] & links);
      assign full[h][m] = part[h][m] & ~|(elig[h] & ~links);

    end
  end

endmodule
