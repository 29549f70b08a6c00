051 Release run of commit c2b74cf (release 1.1)
===============================================

1. Date and commits: begun 2026-12-26 00:34:01 UTC; flow and sign-off
   configuration of commit c2b74cf (derated slice views, record 049; the
   ECO's partial route, record 050; the ECO's input-port hold pass and slew
   margin; closing reports in sign-off's order; the slice's GDS at the top;
   ``make signoff`` with the release bars). RTL of commit 6529632.
   signoff 1.6d.
2. Configuration: a clean clone of c2b74cf with an empty build folder,
   ``make signoff`` with an empty HOME and the machine's tools (THREADS 8,
   the default); the locked limits beside it.
3. Command: ``env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PYTHON_EXE=...
   PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen (to be continued as the run goes on):

   a. From empty, the build's stages take more than six hours on this
      machine (record 047 d: slice-final 56 min; the top reached its 7_eco
      about four hours after the start), so this run cannot end within the
      working period it began in. A run that make resumes in the same clone
      at the same commit keeps every finished stage by its content stamp;
      a stage cut short is run again.
