# Partition port budgets

# Core clock
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Sample port, from the block's west ports
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"

# Synchronized core reset from the top
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

# Dwell control from the top and the fetch reply
[[timing.port]]
name = "dwell_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Configuration bus
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# BIST requests and results
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Partial sum beam
[[timing.port]]
name = "psum_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Lane results
[[timing.port]]
name = "corr_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan enable and chains
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Test mode
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
