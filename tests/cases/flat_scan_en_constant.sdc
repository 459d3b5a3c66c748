# The top's shift constraints with the scan_en port held at 1 by case analysis.
# Its budget then times no path, and flat timing must fail with scan_en listed as untimed.
source constraints/xwb_top_shift.sdc
set_case_analysis 1 [get_ports scan_en]
