PNR_RUN := laypnr -exit

# one layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_RUN) $(1) > $(2) 2>&1 || (tail -40 $(2); false)

# timer settings of the sessions that write timing views for other tools
PNR_VIEW_HOOK := tools/views.tcl

# procs in place of the router's own commands, which every layout stage loads
PNR_PROCS := tools/pnr_procs.tcl
export PNR_PROCS
