# The 1 GHz grade of itp: the same block, function and outline, closed at a
# 1,000 ps core clock at the same SS corner. Every other bar is the 850 MHz
# grade's, except where the clock moves it:
# - the port budgets keep their share of the cycle (470, 645 and 530 ps of
#   1,176 become 400, 549 and 451 ps of 1,000), because fetch, decode and
#   the branch unit of the faster grade run at the same 1,000 ps;
# - the macro powers scale with the clock (1.8 and 1.1 mW at 850 MHz become
#   2.12 and 1.30 mW at 1 GHz);
# - uncertainty, the ring clock and scan shift are unchanged.
kind = "block"
kit = "asap7"
# A ceiling at twice the estimate of about 48,000 cells, because synthesis
# settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rslv_*", "squash_*"]
modes = ["func"]
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeram_256x64 = 2.12
macro_mw.fakeram7_128x64 = 1.30

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_max_latency_cycles"
max = 5

# The outline of the 850 MHz grade, so that the 1 GHz grade drops into the
# same place in the front-end assembly: a die of 233.82 x 156.60 um.
[[goal]]
figure = "die_area_um2"
max = 36617
