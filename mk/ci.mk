CI := build/ci
CI_CORES ?= 8

.PHONY: ci ci-model ci-function ci-place ci-equivalence ci-early ci-floorplan ci-kit ci-1g ci-b0 ci-b1 ci-c0

# each step records its own verdict, so that one failure does not hide the others
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@$(MAKE) --no-print-directory ci-space
	-@$(MAKE) --no-print-directory ci-model && touch $(CI)/model.passed || touch $(CI)/model.failed
	-@$(MAKE) --no-print-directory ci-function && touch $(CI)/function.passed || touch $(CI)/function.failed
	-@$(MAKE) --no-print-directory ci-place && touch $(CI)/place.passed || touch $(CI)/place.failed
	-@$(MAKE) --no-print-directory ci-equivalence && touch $(CI)/equivalence.passed || touch $(CI)/equivalence.failed
	-@$(MAKE) --no-print-directory ci-early && touch $(CI)/early.passed || touch $(CI)/early.failed
	-@$(MAKE) --no-print-directory ci-floorplan && touch $(CI)/floorplan.passed || touch $(CI)/floorplan.failed
	-@$(MAKE) --no-print-directory ci-kit && touch $(CI)/kit.passed || touch $(CI)/kit.failed
	-@$(MAKE) --no-print-directory ci-1g && touch $(CI)/grade_1g.passed || touch $(CI)/grade_1g.failed
	-@$(MAKE) --no-print-directory ci-b0 && touch $(CI)/revision_b0.passed || touch $(CI)/revision_b0.failed
	-@$(MAKE) --no-print-directory ci-b1 && touch $(CI)/revision_b1.passed || touch $(CI)/revision_b1.failed
	-@$(MAKE) --no-print-directory ci-c0 && touch $(CI)/revision_c0.passed || touch $(CI)/revision_c0.failed
	-@df -Pk build/. | awk 'NR == 2 { printf "ci: %d GiB free under build/ after the steps\n", $$4 / 1048576 }'
	@ls $(CI) | sed -n 's/\.\(passed\|failed\)$$/ \1/p' | sort
	@passed=$$(ls $(CI) | grep -c '\.passed$$'); failed=$$(ls $(CI) | grep -c '\.failed$$'); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# free space under build/, read before the steps and after them: the steps wrote about 1 GiB in a clean clone,
# and a full disk otherwise shows up only as a failed compile deep inside one of them
CI_MIN_FREE_GIB ?= 4
.PHONY: ci-space
ci-space:
	@mkdir -p build
	@free=$$(df -Pk build/. | awk 'NR == 2 && $$4 ~ /^[0-9]+$$/ { printf "%d", $$4 / 1048576 }'); \
	  test -n "$$free" || { echo "ci: free space under build/ could not be read"; exit 1; }; \
	  echo "ci: $$free GiB free under build/ (at least $(CI_MIN_FREE_GIB) needed)"; \
	  test $$free -ge $(CI_MIN_FREE_GIB) || { echo "ci: not enough free space under build/; no step run"; exit 1; }

# reference model
ci-model:
	python3 -m pytest -p no:cacheprovider -q model

# bench, mutants and coverage on the RTL, by the sign-off command
ci-function:
	signoff run signoff/fennec_l2s.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci-function

# synthesis and placement, held to the constraints, macros and supplies
ci-place: check-placed

# the placed netlist against the RTL
ci-equivalence: equivalence-placed

# constraints and taps of the placed layout, by the sign-off command
ci-early: $(BUILD)/placed.odb
	signoff run signoff/fennec_l2s.toml --early $(BUILD)/placed.def -j $(CI_CORES) --out build/signoff/ci-early

# floorplan and scan targets, and the check's own bad inputs
ci-floorplan: check-floorplan check-cells

# the late kit, built from the installed one and compared with it
ci-kit: check-kit

# the 1 GHz grade: its lock, synthesis and placement held to its constraints, and its early sign-off
ci-1g: kit
	signoff run signoff/fennec_l2s_1g.toml --only lock -j $(CI_CORES) --out build/signoff/ci-1g-lock
	$(GRADE_1G_ENV) $(MAKE) --no-print-directory check-placed $(GRADE_1G_VARS)
	signoff run signoff/fennec_l2s_1g.toml --early $(GRADE_1G)/placed.def -j $(CI_CORES) --out build/signoff/ci-1g-early

# revision B0: its patches applied to copies of the RTL and bench, then its bench, mutants and coverage, and the
# copy loops' reset check with its bad inputs
ci-b0: b0-sources
	signoff run signoff/fennec_l2s_b0.toml --only design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci-b0
	$(MAKE) --no-print-directory b0-loop-reset b0-bench-cases

# revision B1: B0's and B1's patches applied to copies, then B1's bench, mutants and coverage, and the copy loops'
# reset check over B1's bench with its bad inputs
ci-b1: b1-sources
	signoff run signoff/fennec_l2s_b1.toml --only design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci-b1
	$(MAKE) --no-print-directory b1-loop-reset b1-bench-cases

# revision C0: the patches of B0, B1 and C0 applied to copies, then C0's bench, mutants and coverage, and the early
# sign-off of both C0 levels on their synthesized netlists, since CI places neither
ci-c0: c0-sources
	signoff run signoff/fennec_l2s_c0.toml --only design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci-c0
	$(MAKE) --no-print-directory c0-synth c0-synth-1g
	signoff run signoff/fennec_l2s_c0.toml --early $(C0)/synth/fennec_l2s.v -j $(CI_CORES) --out build/signoff/ci-c0-early
	signoff run signoff/fennec_l2s_1g_c0.toml --early $(C0_1G)/synth/fennec_l2s.v -j $(CI_CORES) --out build/signoff/ci-c0-1g-early

# the whole sign-off, every level of both grades and all four revisions from a clean checkout: the layout, its
# sign-off and the project's own checks, then the late kit and its check, the ECO, the ECO's sign-off and its
# own check, the 1 GHz grade's layout, its sign-off and its own checks, then B0's ECO of each grade with its
# spares, sign-off and own checks, B1's metal-only ECO of each B0 base with its sign-off and own checks, and
# C0's new layout of each grade with its sign-off and own checks
# Every layout and the views that several levels read are built first, one step at a time; the levels then run
# SIGNOFF_STREAMS at a time, each into build/signoff/levels/LEVEL.log, and SIGNOFF_FLAGS goes to each sign-off
# run (--release for a release). Each level runs even when another fails, and the exit status covers them all.
SIGNOFF_CORES ?= 10
SIGNOFF_STREAMS ?= 1
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := signoff-800 eco-signoff signoff-1g b0-signoff b0-signoff-1g b1-signoff b1-signoff-1g c0-signoff c0-signoff-1g
.PHONY: signoff signoff-builds signoff-800
signoff:
	@mkdir -p build/signoff/levels
	status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_STREAMS) -I LEVEL sh -c \
	  '$(MAKE) --no-print-directory LEVEL > build/signoff/levels/LEVEL.log 2>&1 && echo "signoff: LEVEL passed" || \
	  { echo "signoff: LEVEL failed, see build/signoff/levels/LEVEL.log"; exit 1; }' || status=1; \
	echo "signoff: every level $$(test $$status -eq 0 && echo passed || echo failed)"; \
	exit $$status

# the layouts of all nine levels, and A0's hand-off LEF, which the later levels' own checks compare with
signoff-builds: kit
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory $(BUILD)/handoff/fennec_l2s.lef
	$(MAKE) --no-print-directory eco $(ECO)/removed/views.txt
	$(MAKE) --no-print-directory layout-1g
	$(MAKE) --no-print-directory b0-eco
	$(MAKE) --no-print-directory b0-eco-1g
	$(MAKE) --no-print-directory b1-eco
	$(MAKE) --no-print-directory b1-eco-1g
	$(MAKE) --no-print-directory layout-c0
	$(MAKE) --no-print-directory layout-c0-1g

# the 800 MHz layout's sign-off and the project's own checks on it
signoff-800:
	status=0; \
	$(MAKE) --no-print-directory layout || status=1; \
	signoff run signoff/fennec_l2s.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(BUILD)/final.def CHECK_NETLIST=$(BUILD)/final.v || status=1; \
	exit $$status
