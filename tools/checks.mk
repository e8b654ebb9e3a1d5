# Simulator and equivalence checker invocations of the netlist checks

CHECK_THREADS := 4

# Simulation
# Cell and macro models run without their specify blocks, so netlists start from X and every edge is zero-delay.
check_sim = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
check_sim_two_state = --two-state=random:$(1) --two-state-module $(DESIGN)
check_sim_incdir = +incdir+$(1)

# Toggles and time high of every net under scope $(2), as SAIF in $(1), from $(3) ps to $(4) ps. The run is
# stopped at $(4) and then exits with status 1, so the caller judges it by its log and the SAIF's duration.
check_sim_window = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
check_sim_window_stopped := 1

# Equivalence
# The reference is the RTL as read, with the scan outputs that the RTL ties low taken off, because the layout
# drives them from the chains. The job holds scan_en and test_mode at 0 and needs synthesis's stages folder.
check_reference = $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out \
  --findings $(1).findings -o $(1) $(RTL_FILES)
check_equiv_job = sed -e "s|@NETLIST@|$(1).v|" -e "s|@NAME@|$(1)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
  -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach file,$(CHECK_LIBERTY),'$(file)'))|" tools/equiv_job.yaml
check_equiv = $(EQUIV) --config $(1)
comma := ,

# Timer sessions of the checks
CHECK_TIMER_THREADS := 3
check_timer = $(LAYOUT) -threads $(CHECK_TIMER_THREADS) -no_init -exit

# Timed simulation
# The cell and macro models keep their specify blocks and take the layout's SDF $(1) at instance $(2), with
# the macros $(3) timed at their pins. Timing checks only report, to $(4): their notifiers stay at rest,
# because a notifier would turn a register X and spread unknowns through the power figures.
check_sim_timed = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -sdf typ:$(2)=$(1) -sdf_macro $(subst $(eval) ,$(comma),$(strip $(3))) +no_notifier -tchk_report $(4)

# Every register of the cell models starts from a random state drawn from seed $(1) instead of X. This holds in
# zero-delay runs only: timed cells keep their outputs X until their first change.
check_sim_initreg = -initreg random:$(1)

# The SDF reached every cell of the netlist and parsed cleanly, by the run's log $(1).
check_sim_sdf_applied = grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched .* parse errors 0;' $(1)

# Errors of a run's log $(1). The SDF summary counts its own parse errors, and is left out.
check_sim_errors = grep -v '^\[sdf\]' $(1) | grep -E 'error'

# Value changes of the timed run, by tb/dynamic_dump.sv beside the testbench. The run is stopped at $(1) ps and
# then exits with status 1.
check_sim_dump = --top dynamic_dump -timeout $(1)
check_sim_dump_stopped := 1

# Cycle-by-cycle measure of the timed run, by tb/dynamic_measure.sv with its statements from measure.svh in
# folder $(2). The run is stopped at $(1) ps.
check_sim_measure = --top dynamic_measure -timeout $(1) $(call check_sim_incdir,$(2))
