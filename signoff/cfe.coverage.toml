# Manosque-CFE coverage exclusions

# Codes that no input reaches
[[coverage.exclude]]
module = "cfe_sequencer"
text = ["default: begin"]
reason = "the state register holds only the thirteen named states, and every transition names one of them"

[[coverage.exclude]]
module = "cfe_lane_sine"
text = ["default: value = 11'd0;"]
reason = "the index is a 7-bit phase index or its mirror 128 - i, so it never exceeds 128"

# Clamps that the operand ranges never reach
[[coverage.exclude]]
module = "cfe_lane"
text = ["if (total[16:15] == 2'b01) begin"]
reason = "the upper half of every word read from the copy SRAM is a copy sample or tap within 23,150 in magnitude, the zero-extended top of the frequency word or of a window sum, so adding 8 never carries into bit 16"

[[coverage.exclude]]
module = "cfe_reestimator"
text = ["clip12 = (value >>> 4 > 16'sd2047)"]
reason = "a 16-bit signed value shifted right by four always lies within the 12-bit signed range, so neither clamp of sat_12 can act"
