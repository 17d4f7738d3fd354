# On-chip variation

# Derate every cell and net by 5% on both sides
set_timing_derate -early 0.95
set_timing_derate -late 1.05
