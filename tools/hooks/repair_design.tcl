# ------------------------------------------------------------------
# repair_design.tcl  Design repair with nets under case analysis
# ------------------------------------------------------------------

# laypnr's -case_ports also buffers nets that case analysis holds
# constant, such as scan_en in the functional mode, which would
# otherwise keep its thousands of loads on one driver.
repair_design -case_ports
