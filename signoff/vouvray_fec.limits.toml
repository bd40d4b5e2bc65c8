kind = "block"
kit = "asap7"
cells = 40000                     # a ceiling: twice the top's planned 20,000

[limits]
ir_drop_pct = 1.75                # the top's share of 2.5% per rail; each slice holds 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeregfile_128x64 = 1.5 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 3.215
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_data", "rx_frame"]    # SerDes: valid 0.10 to 1.29 ns after rx_clk at the pins
modes = ["func"]
input_ns = [0.10, 1.29]
against = "pin"

[[timing.port]]
name = ["tx_data"]                # SerDes: 1.29 ns output delay to tx_clk at the pins
modes = ["func"]
output_ns = [0.0, 1.29]
against = "pin"

[[timing.port]]
name = ["pp_*"]                   # pointer processor, on the chip's core_clk
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT
[[goal]]
figure = "bench_decode_cycles"    # a triplet's codewords decoded after its last parity symbol
max = 3000

[[goal]]
figure = "bench_codeword_cycles"  # engine cycles per decoded codeword in a slice
max = 31

# OUTLINE
[[goal]]
figure = "die_area_um2"           # fixed at RTL freeze: 434.16 x 443.88 um, the L-shaped core at 54%
max = 192715
