# Flow constraints for xbar

source $::env(XBAR_ROOT)/constraints/xbar_func.sdc

# Released so that placement and repair also see the scan paths, whose hold
# must be fixed in the layout. Sign-off holds scan_en in each mode by itself.
unset_case_analysis [get_ports scan_en]
