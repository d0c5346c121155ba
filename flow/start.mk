# release 1.2's routed top, the start database of the top's ECO

.PHONY: start start-source start-check

START_COMMIT := 3e6cb39de12dd8c959f3e7f4a891928278b425a0
START_DIR := $(BUILD)/start
START_SRC := $(START_DIR)/src
START_FINAL := $(START_SRC)/build/flow/jc_top/results/asap7/jc_top/eco
START_BASE := $(START_SRC)/build/flow/jc_top/results/asap7/jc_top/base
START_ODB := $(START_FINAL)/6_final.odb
START_LAYOUT := runs/release_1_2_layout.json
# release 1.2's top was built at 14 threads, and its placement repeats only at that count
START_THREADS := 14

# the release commit's tree, extracted again only for another commit
start-source:
	git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || \
	  { echo "start: release 1.2's commit $(START_COMMIT) is not in this checkout, fetch it first"; exit 1; }
	test "$$(cat $(START_SRC)/.commit 2>/dev/null)" = $(START_COMMIT) || \
	  { rm -rf $(START_SRC) && mkdir -p $(START_SRC) && \
	    git archive $(START_COMMIT) | tar -x -C $(START_SRC) && echo $(START_COMMIT) > $(START_SRC)/.commit; }

# The partition is built once, by this Makefile, and linked into the release tree, so that the
# start and the ECO place the same partition. Its inputs must equal the release commit's. The
# release Makefile takes it as made (-o views-part) and builds only the top, and the partition's
# stamps and results are compared before and after to show that nothing rebuilt it.
part_state = stat -c '%n %s %y' $(PART_DIR)/*.stamp $(PART_FINAL)/final.stamp $(PART_FINAL)/6_final.odb \
	$(PART_FINAL)/6_final.gds $(PART_DIR)/views/*

# command-line settings of this make stay out of the release build
start: private MAKEOVERRIDES :=
start: start-source views-part final-part
	for input in $(PART_VIEW_INPUTS); do \
	  cmp -s $$input $(START_SRC)/$$input || { echo "start: $$input differs from release 1.2's"; exit 1; }; \
	done
	mkdir -p $(START_SRC)/build/flow
	test -L $(START_SRC)/build/flow/jc_subcarrier || test ! -e $(START_SRC)/build/flow/jc_subcarrier || \
	  { echo "start: $(START_SRC)/build/flow/jc_subcarrier is not a link to the partition"; exit 1; }
	ln -sfn $(abspath $(PART_DIR)) $(START_SRC)/build/flow/jc_subcarrier
	$(part_state) > $(START_DIR)/partition_before.txt
	$(MAKE) --no-print-directory -C $(START_SRC) -o views-part final-top THREADS=$(START_THREADS)
	$(part_state) | diff $(START_DIR)/partition_before.txt - || \
	  { echo "start: the partition changed during the release build"; exit 1; }
	for result in 6_final.odb 6_final.v 6_final.sdc 6_final.gds; do \
	  test -s $(START_FINAL)/$$result || { echo "start: $(START_FINAL)/$$result is missing"; exit 1; }; \
	done

# the start and the partition against run 25's layouts
START_CHECK = openroad -python -no_splash -exit scripts/layout_digest.py check $(START_LAYOUT) \
	--level jc_top $(addprefix $(START_FINAL)/,6_final.odb 6_final.gds 6_final.v 6_final.sdc) \
	--level jc_subcarrier $(addprefix $(PART_FINAL)/,6_final.odb 6_final.gds 6_final.v 6_final.sdc) \
	$(addprefix $(PART_DIR)/views/,jc_subcarrier.lef jc_subcarrier_slow.lib jc_subcarrier_fast.lib jc_subcarrier_typ.lib)

start-check: start
	$(START_CHECK)
