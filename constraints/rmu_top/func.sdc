# MODE
# Functional mode: the chip holds scan shift and the clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/rmu_top/timing.sdc
