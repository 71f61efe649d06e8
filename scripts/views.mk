# BOUNDARY TIMING AGAINST AN EARLIER RELEASE
# make view-compare OLD_VIEWS=<build folder of the earlier release>/views compares the top's
# Liberty views at SS and FF with that release's and writes by port group how the clock
# tree paths, clock-to-output arcs and input setup and hold moved. The earlier release's
# views come from its own `make views`.
VIEW_COMPARE := python3 $(CURDIR)/scripts/compare_views.py
VIEW_COMPARE_OUT := $(CURDIR)/build/view_compare
NEW_VIEWS ?= $(CURDIR)/build/views
OLD_LABEL ?= 1.0
NEW_LABEL ?= 1.1

.PHONY: view-compare view-compare-selftest

view-compare:
	test -n "$(OLD_VIEWS)" || { echo "view-compare: name the earlier release's views folder as OLD_VIEWS"; exit 1; }
	mkdir -p $(VIEW_COMPARE_OUT)
	for corner in ss ff; do \
		$(VIEW_COMPARE) $(OLD_VIEWS)/tieke_dcg/tieke_dcg_$$corner.lib $(NEW_VIEWS)/tieke_dcg/tieke_dcg_$$corner.lib \
			--old-label $(OLD_LABEL) --new-label $(NEW_LABEL) --corner $$corner \
			--out $(VIEW_COMPARE_OUT)/tieke_dcg_$$corner.rst || exit 1; \
	done

# Each bad view must stop the comparison with its own message.
VIEW_SELFTEST := $(VIEW_COMPARE_OUT)/selftest
VIEW_SELFTEST_LIB = $(NEW_VIEWS)/tieke_dcg/tieke_dcg_ss.lib

view-compare-selftest:
	rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)
	test -s $(VIEW_SELFTEST_LIB)
	$(VIEW_COMPARE) $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST_LIB) --old-label a --new-label b --corner ss \
		--out $(VIEW_SELFTEST)/same.rst > /dev/null
	grep -q "^cell_code  *2176  *clock to output  *clk_core .* +0.0  *+0.0  *+0.0$$" $(VIEW_SELFTEST)/same.rst
	head -c 1000000 $(VIEW_SELFTEST_LIB) > $(VIEW_SELFTEST)/truncated.lib
	! $(VIEW_COMPARE) $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST)/truncated.lib --old-label a --new-label b --corner ss \
		--out $(VIEW_SELFTEST)/truncated.rst 2> $(VIEW_SELFTEST)/truncated.log
	grep -q "the file is truncated\|cannot read" $(VIEW_SELFTEST)/truncated.log
	sed 's/pin("iq_i\[5\]")/pin("iq_i_renamed")/' $(VIEW_SELFTEST_LIB) > $(VIEW_SELFTEST)/renamed.lib
	! $(VIEW_COMPARE) $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST)/renamed.lib --old-label a --new-label b --corner ss \
		--out $(VIEW_SELFTEST)/renamed.rst 2> $(VIEW_SELFTEST)/renamed.log
	grep -q "pins differ" $(VIEW_SELFTEST)/renamed.log
	sed '0,/values("549\|values("[0-9.]*,/s/values("\([0-9.]*\),/values("x\1,/' $(VIEW_SELFTEST_LIB) > $(VIEW_SELFTEST)/text.lib
	! $(VIEW_COMPARE) $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST)/text.lib --old-label a --new-label b --corner ss \
		--out $(VIEW_SELFTEST)/text.rst 2> $(VIEW_SELFTEST)/text.log
	grep -q "are not numbers" $(VIEW_SELFTEST)/text.log
	sed 's/capacitive_load_unit (1,fF);/capacitive_load_unit (1,pf);/' $(VIEW_SELFTEST_LIB) > $(VIEW_SELFTEST)/units.lib
	! $(VIEW_COMPARE) $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST)/units.lib --old-label a --new-label b --corner ss \
		--out $(VIEW_SELFTEST)/units.rst 2> $(VIEW_SELFTEST)/units.log
	grep -q "units" $(VIEW_SELFTEST)/units.log
	echo "view-compare-selftest: every bad view was refused"
