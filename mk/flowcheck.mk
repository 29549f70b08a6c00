# Self-tests of the flow's own report readers (make test runs them; they need no build).
#   make check-drc-count   ssu_drc_count (flow/lib/route.tcl) counts the markers of a router's
#                          DRC report, reads an empty report as 0, and stops on a missing report
#                          and on a report without a marker line that it reads.

.PHONY: check-drc-count

check-drc-count:
	@t=$$(mktemp -d); trap 'rm -rf $$t' EXIT; \
	 printf '  violation type: Short\n    srcs: net1 net2\n    bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M2\n  violation type: EOL\n    srcs: net3\n' > $$t/two.rpt; \
	 : > $$t/empty.rpt; printf 'garbled\n' > $$t/garbled.rpt; \
	 printf 'source flow/lib/route.tcl\nputs [ssu_drc_count [lindex $$argv 0]]\n' > $$t/count.tcl; \
	 n=$$(tclsh $$t/count.tcl $$t/two.rpt); [ "$$n" = 2 ] || { echo "check-drc-count: FAIL: two markers read as '$$n'"; exit 1; }; \
	 n=$$(tclsh $$t/count.tcl $$t/empty.rpt); [ "$$n" = 0 ] || { echo "check-drc-count: FAIL: empty report read as '$$n'"; exit 1; }; \
	 if tclsh $$t/count.tcl $$t/missing.rpt >/dev/null 2>&1; then echo "check-drc-count: FAIL: a missing report was read"; exit 1; fi; \
	 if tclsh $$t/count.tcl $$t/garbled.rpt >/dev/null 2>&1; then echo "check-drc-count: FAIL: an unreadable report was read"; exit 1; fi; \
	 echo "check-drc-count: PASS: 2 markers, empty report 0; missing and unreadable reports stop the count, as they must"
