# LAYOUT TOOLS
# Place and route runs in laypnr, which reads OpenROAD's commands and Tcl.
# Pictures come from OpenROAD itself, since laypnr draws none; the two pass
# layouts to each other as DEF only.
LAYOUT_THREADS ?= 4
LAYOUT_RUN = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_VIEW = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# The GDS merge runs the flow's own KLayout scripts where they are installed.
LAYOUT_STREAM_TECH = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py
LAYOUT_STREAM = klayout -zz
LAYOUT_STREAM_SCRIPT = $(FLOW_HOME)/util/def2stream.py

# Lines of laypnr's own, run at the start of every stage. Its hold repair pads ends
# that already meet the margin unless told to mend only the ends that miss it, which
# cost about 700 delay cells at global route and 1,100 in the ECO stage.
LAYOUT_TOOL_SETUP ?= set ::hold_repair_options -hold_missed_only
export LAYOUT_TOOL_SETUP

# The functional ECO's netlist change, a command of laypnr's own
LAYOUT_ECO_HOOK = tools/eco_netlist.tcl
