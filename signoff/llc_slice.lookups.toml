# Cache slice on full-rate lookups to distinct banks
include = ["signoff/llc_slice.toml"]
name = "llc_slice_lookups"

# Charge each bank its power at one lookup every 8 cycles, which the bank's configuration measures
# on the distinct window of its workload run (R37), in place of its own run's MBIST figure. Run
# only power and ir with this file, with the distinct window set by -D.
[power]
macro_mw.tag_bank = 57.74
