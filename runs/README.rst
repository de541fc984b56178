Runs
====

One row for each run that decided something. Slack is in ns at the slow corner for setup and the
worse corner for hold, from the layout tool's own timing unless the row names the sign-off. Area is
standard-cell area. Each run has its record beside this table.

====  =========================  ==========  =========  ======  ======  ==========  =========  =====  ===========  =========================
Run   Source                     Stage       WNS        TNS     Hold    Overflow    DRC        Cells  Area (mm2)   Record
====  =========================  ==========  =========  ======  ======  ==========  =========  =====  ===========  =========================
1     RTL of the first           synthesis   n/a        n/a     n/a     n/a         n/a        58338  n/a          synthesis_first.rst
      integration (32 entries)
2     same, 15:12 integration    placement   -2.72 (1)  -27.89  n/a     about 1 %   n/a        54238  1.100        synthesis_first.rst
3     work tree before fc17f52   route       +0.972     0       +0.092  108078 (2)  0 markers         n/a          layout_first_pass.rst
4     commit 49323ca             signoff     fail (3)           -1.813  0           0 markers  51551  1.118        shift_constraints.rst
5     commit 2c175fc             signoff,    +0.961     0       +0.103  0           0 markers  51551  1.113        shift_constraints.rst
                                 timing
====  =========================  ==========  =========  ======  ======  ==========  =========  =====  ===========  =========================

(1) The CMD outputs against CK_OUT with ideal clocks, before the CK_OUT pad delay enters ck_out's
latency; the clk paths missed by 0.45 ns through the word-link AND, since replaced by a counter.
(2) On the first global route, cured by short via arrays between Metal5 straps and rails; the
detailed route then started from no overflow.
(3) Shift-mode hold on the DQ capture flops (-1.813 ns) and RST_N recovery (-0.115 ns).

``clock_report.txt`` is the SRAM clock-pin report of run 5 (``make clock-report``), and
``signoff_timing.txt`` the sign-off's summary lines of run 5. ``bagley_layout.png`` is the final
layout of run 5.
