Flow against sign-off on Release 1.2's layouts
==============================================

Before the flow's figures steer the closure of the 1.25 GHz grade, its final
report was compared with sign-off on the layouts of Release 1.2 (final DEFs
``1e6c8d54`` and ``eec89352``, the build of main at commit 713da61). The
release record gave the base's hold at the fast corner as +8.2 ps in the
flow's report and +10.6 ps at sign-off.

Runs
----

- Sign-off: ``signoff run signoff/mataro_hb.toml --only slack,clocks`` and the
  same for ``mataro_hb_strip``, 4 jobs each (156 s and 185 s for ``slack``).
- The flow's final report, ``flow/9_reports.tcl``, on the same final DEF and
  SPEF: once as it stood, with the slow and fast corners loaded in one
  session, and once with one corner a session.

Cause
-----

The worst hold path of the two-corner report was a token input,
``tok_data[40]`` into ``u_tok_in.token[40]``, at +8.2 ps. Its input delay
counts from the mean clock arrival of the registers (the port budgets of the
constraints, 118.4 ps of clock network delay in that report), and with both
corners loaded that reference is taken over both corners' scenes rather than
over the fast corner's alone, as sign-off takes it one corner at a time. The
flow's hold round (``flow/9_hold.tcl``) already loaded the fast corner alone
for this reason, so its repair aimed at sign-off's figure; only the last
report still loaded both. With one corner a session the token inputs are no
longer among the worst hold paths. The worst is then +10.6 ps, as at
sign-off; the flow names ``u_out.out_tdata[71]`` into ``u_out.out_tkeep[8]``
and sign-off ``u_stage.hold_poison`` into ``u_stage.land_poison`` (base),
since the hold round leaves many ends at its aim of 10.5 ps.

Fix
---

``flow/9_reports.tcl`` now times one corner a session (``CORNER``), and the
Makefile joins the two sessions' figures into ``final_figures.txt`` in the
order they had. ``write_figures`` writes the clock lines of the corners that
are loaded. No layout changes: the report is read only.

Result
------

==============================  =========  ===========  =========  ==========
Release 1.2 (ps)                Flow, two  Flow, one    Sign-off   Flow minus
                                corners    corner each             sign-off
==============================  =========  ===========  =========  ==========
base, worst setup at SS         +51.3      +51.3        +51.8      -0.5
base, worst hold at FF          +8.2       +10.6        +10.6      0.0
revision, worst setup at SS     +25.9      +25.9        +26.3      -0.4
revision, worst hold at FF      +10.6      +10.6        +10.6      0.0
==============================  =========  ===========  =========  ==========

The flow's figures have one decimal. Both revisions now lie within 2 ps of
sign-off in setup at SS and hold at FF, so the flow's final figures steer the
grade's closure. The flow reads setup 0.4 to 0.5 ps pessimistic.
