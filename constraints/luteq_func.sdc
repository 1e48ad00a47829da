set case_mode func
source constraints/luteq_flow.sdc

# mode
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
