module eq_slice_csa
  import eq_pkg::*;
(
  input  logic [COEFS*(Y_W+1)-1:0] term,
  output logic [Y_W:0]             sum,
  output logic [Y_W:0]             carry
);

  localparam int SUM_W = Y_W + 1;

  function automatic int count_after(input int levels);
    int count;
    count = COEFS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (count_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // each level turns every three vectors into two and moves the rest down
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SUM_W-1:0] vector [count_after(level)];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COEFS; index++) begin : g_term
        assign vector[index] = term[index*SUM_W +: SUM_W];
      end
    end else begin : g_reduce
      localparam int COUNT = count_after(level - 1);
      localparam int TRIPLES = COUNT / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_compress
        logic [SUM_W-1:0] first;
        logic [SUM_W-1:0] second;
        logic [SUM_W-1:0] third;

        assign first = g_level[level-1].vector[3*triple];
        assign second = g_level[level-1].vector[3*triple+1];
        assign third = g_level[level-1].vector[3*triple+2];
        assign vector[2*triple] = first ^ second ^ third;
        assign vector[2*triple+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar index = 3 * TRIPLES; index < COUNT; index++) begin : g_pass
        assign vector[index-TRIPLES] = g_level[level-1].vector[index];
      end
    end
  end

  assign sum = g_level[LEVELS].vector[0];
  assign carry = g_level[LEVELS].vector[1];

endmodule
