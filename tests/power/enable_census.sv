// enable pins of every memory port counted on each clock edge of the
// workload run: accesses, and enables active on a cycle without one
module enable_census (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren
);

  longint edges = 0;
  longint reads = 0;
  longint writes = 0;
  longint idle_men = 0;
  longint idle_ren = 0;
  longint idle_wen = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (men === 1'b1 && ren === 1'b1 && wen !== 1'b1) reads <= reads + 1;
    if (men === 1'b1 && wen === 1'b1 && ren !== 1'b1) writes <= writes + 1;
    if (men === 1'b1 && ren !== 1'b1 && wen !== 1'b1) idle_men <= idle_men + 1;
    if (men !== 1'b1 && ren === 1'b1) idle_ren <= idle_ren + 1;
    if (men !== 1'b1 && wen === 1'b1) idle_wen <= idle_wen + 1;
  end

  final
    $display("CENSUS %m edges %0d reads %0d writes %0d men_without_access %0d ren_without_men %0d wen_without_men %0d",
      edges, reads, writes, idle_men, idle_ren, idle_wen);

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist enable_census census_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist enable_census census_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist enable_census census_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist enable_census census_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist enable_census census_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist enable_census census_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist enable_census census_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
