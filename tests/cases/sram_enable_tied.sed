# Hold the write port's macro enable high on every cycle
s/\.A_MEN(write_enable)/.A_MEN(1'b1)/
