021 Top sign-off, structure only
================================

1. Date and commit: 2026-12-23 00:40 (commit 9ffacd6, which records the
   run); run 00:39 to 00:40 (file times of ``build/signoff/top_structure/``).
   Databases of record 017; configuration of 9ffacd6; signoff 1.6d.
2. Configuration: ``ssu_top``, synthesised netlist and 7_eco database;
   structure check only.
3. Command: ``signoff run signoff/ssu_top.toml --only structure --out
   build/signoff/top_structure``.
4. Seen (``build/signoff/top_structure/report.json``): SIGNOFF PARTIAL;
   structure passes, 7 of 7 items: 0 unlisted latches, loops, constant
   outputs, unread inputs, undriven nets, fighting drivers; 0 [[allow]]
   names that match no finding.
5. Decided: the [[allow]] entries stand: ``lw_addr[5:0]`` is the byte
   address of a 64-byte line, bits 5:0 zero (specification 2); no register
   has content above bit 26 and unlisted bits read 0 (specification 4,
   4.1); ``uop_data[127:116]`` are reserved (specification 3).
6. Changed after: commit 9ffacd6 (``signoff/ssu_top.toml``); the second
   whole run passes structure (record 022).
