// ----------------------------------------------------------------------------
// acb_bg_priority_mux.sv: highest-lane request word, as a mux tree
// ----------------------------------------------------------------------------

module acb_bg_priority_mux
  import acb_pkg::*;
#(
  parameter int WIDTH = 8
)(
  input  logic                         group_mirror,
  input  logic [LANES-1:0]             here,
  input  logic [LANES-1:0][WIDTH-1:0]  word,
  output logic [WIDTH-1:0]             picked
);

  // The selects depend on the requests alone, so the words pass three mux
  // levels while the arbiter settles. The higher port wins, or the lower one
  // when the group is mirrored.
  logic [3:0]            pair_here;
  logic [3:0][WIDTH-1:0] pair_word;
  logic [1:0]            quad_here;
  logic [1:0][WIDTH-1:0] quad_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_here[i] = here[2*i] || here[2*i+1];
      if (group_mirror ? !here[2*i] : here[2*i+1]) begin
        pair_word[i] = word[2*i+1];
      end else begin
        pair_word[i] = word[2*i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      quad_here[i] = pair_here[2*i] || pair_here[2*i+1];
      if (group_mirror ? !pair_here[2*i] : pair_here[2*i+1]) begin
        quad_word[i] = pair_word[2*i+1];
      end else begin
        quad_word[i] = pair_word[2*i];
      end
    end
    if (group_mirror ? !quad_here[0] : quad_here[1]) begin
      picked = quad_word[1];
    end else begin
      picked = quad_word[0];
    end
  end

endmodule
