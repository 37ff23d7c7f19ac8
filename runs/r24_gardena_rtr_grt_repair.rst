gardena_rtr: setup repair at global route
=========================================

The global-route stage of run r23 was cut off during its repair. Run r24 runs it again on r23's
clock-tree database (``make grt LEVEL=gardena_rtr THREADS=8``), first with the scripts of commit
4883b70 and then with setup repair limited to the worst endpoint.

First attempt: every violating endpoint
---------------------------------------

Pin access and global routing took 14 minutes (17:24 to 17:38), and the timing before repair was
the same as r23's to the last digit:

.. code-block:: text

   ss  setup WNS   -148.7 ps  TNS     -31000.8 ps
   ss  hold  WNS    -22.7 ps  TNS      -1843.7 ps
   ff  setup WNS    180.1 ps  TNS          0.0 ps
   ff  hold  WNS     -9.3 ps  TNS       -195.8 ps

The stage's log is written in large blocks, and nothing of the repair reached it. A stack trace taken
after 40 and 62 minutes showed ``repair_timing -setup -repair_tns 100`` in the timer's arrival and
required-time updates. The stage was stopped after 83 minutes of repair (5,813 s in all), with no
result.

Probe: the worst endpoint alone
-------------------------------

A copy of the stage's steps, run beside it at six threads with its output unbuffered, left out
``pin_access`` ahead of ``global_route``. Global routing took 136 s and ``repair_design`` 28 s, and
the timing before repair was much better than the stage's:

.. code-block:: text

   wns max -65.93
   tns max -13081.92
   [INFO RSZ-0094] Found 634 endpoints with setup violations.

With ``-repair_tns 0`` the repair reached -28.7 ps within its first 200 iterations and then
stayed there on ``u_spine.u_cfg.counter[26]_reg`` (the statistics counters' 32-bit saturating
add), working down the TNS (-13.1 ns to -1.76 ns by iteration 300, 403 endpoints left). The probe
was stopped there.

Where the stage's worst path runs, in r23's clock-tree database: ``skip_count[1]_reg`` of
allocator input 2 drives a BUFx5 at y = 275.7 um, whose net runs 81 um down to the length select
at y = 194.4 um (OA211x2, 319 ps with the slew that the wire gives it); the path then climbs back
to ``last[0]_reg`` near y = 283 um. Why pin access ahead of global routing makes the stage's
estimate 83 ps worse than the probe's was not found.

Pin access decides the estimate
-------------------------------

Two more probes ran the same steps at three threads each, one with ``pin_access`` ahead of
``global_route`` and one without, and read the stage's worst path and its nets:

.. list-table::
   :header-rows: 1

   * - probe
     - setup WNS
     - ``net16680`` (BUFx5 to the length select)
     - guide boxes of ``net16680``
     - worst path through ``place16680``
   * - without pin access
     - -65.9 ps
     - 20.4 fF
     - 32
     - +35.8 ps
   * - with pin access
     - -148.7 ps
     - 37.5 fF
     - 193
     - -148.7 ps

With pin access the router sends that net round a detour of about twice its length, and the
same happens elsewhere (TNS -31.0 against -13.1 ns). The stage keeps pin access, as the stock flow
does, since the detailed router follows these guides; the cause of the detours was not found.

Second and third attempts
-------------------------

Setup repair at the top then worked on the worst endpoint only (``grt_repair_tns 0`` in
``flow/gardena_rtr/grt.tcl``, settings for this stage alone, commit bd92c91). From 19:29 it was
still repairing at 20:07 (38 minutes), with nothing in the log, and was stopped. The limit of 300
iterations (commit 1b32d05) was meant to bound it at about 45 minutes at the probe's rate, but the
stage, started again at 20:07, was still repairing 57 minutes after its report before repair. In
OpenROAD's source, the last-gasp pass that follows the endpoint loop sizes cells on every violating
endpoint, whatever ``-repair_tns`` says, so commit 35975f3 skips it at the top. Started again at
21:10, the stage was in setup repair from 21:19 and still at 22:01, when it was stopped to leave its
cores to run r25 on the new RTL. Run r24 ends there, with no database after global route.

The partition's stamp
---------------------

``flow/grt.tcl`` is shared, so these edits change the inputs of the partition's global-route
stage, though the partition runs the same commands as before. Its stage was run once again from
r21's clock tree (949 s at six threads): every cell, master, location, orientation and connection in
the new ``6_grt.odb`` matched r21's, but the file's bytes did not, so the stamp of the next stage
would have changed. r21's database and stamp were put back, and the top's runs since then use
``make -o build/rtr_link/6_grt.odb``. A plain ``make`` runs the partition again from global route.
