052 Release run of commit 72d6518 (release 1.1)
===============================================

1. Date and commits: begun 2026-12-26 02:20:05 UTC; flow and sign-off
   configuration of commit 72d6518: those of c2b74cf (record 051) and the
   ECO hold fix's buffers at their endpoint pins. RTL of commit 6529632.
   signoff 1.6d.
2. Configuration: a clean clone of 72d6518 with an empty build folder,
   ``make signoff`` with an empty HOME and the machine's tools (THREADS 8,
   the default); the locked limits beside it.
3. Command: ``env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PYTHON_EXE=...
   PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen (to be continued as the run goes on):

   a. From empty, the build's stages take more than six hours on this
      machine (record 051 a), so the run cannot end within the working
      period it began in; make resumes it in the same clone at the same
      commit, keeping each finished stage by its content stamp.
