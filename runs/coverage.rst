Coverage runs
=============

coverage-1: first coverage on both levels
-----------------------------------------

``signoff run --only coverage`` on both configurations, with the bench of
mutants-2 and its 12 runs, before the check on reads per miss pass was added.
That check adds no stimulus. The slice is measured where it stands in the
cluster, and a module's eight instances count as one. No exclusion is
configured at either level.

::

   slice    lines pass 99.715 % (at least 90), 1051 of 1054 covered
   slice    branches pass 99.031 % (at least 90), 409 of 413 covered
   cluster  lines pass 99.483 % (at least 90), 1347 of 1354 covered
   cluster  branches pass 98.891 % (at least 90), 535 of 541 covered

=============  ===============  ===============  ======
Level          lines            branches         bar
=============  ===============  ===============  ======
slice          99.7 %           99.0 %           90 %
cluster        99.5 %           98.9 %           90 %
=============  ===============  ===============  ======

What no run reached, as ``coverage/uncovered.txt`` gives it:

::

   rtl/slice/ahc_slice_control.sv:672   elsif      if (!queue_waiting[b_index] || (b_hit && b_evict)) begin
   rtl/slice/ahc_slice_control.sv:675   else       if (can_respond && (b_location_now[7] || allocate_any)) begin
   rtl/slice/ahc_slice_control.sv:1117  if         if (victim_rows_q[h])
   rtl/slice/ahc_slice_control.sv:1228  cond_else  victim_dirty ? ENTRY_HELD : ENTRY_FREE;
   rtl/top/ahc_register_control.sv:93   case       default: begin
   rtl/top/ahc_response_output.sv:50    if         if (credit_in_q && !send && (credits_q == 8'd255))

The first four are in the slice and appear at both levels. The re-lookup
of a waiting miss was never offered for an entry that had already left the
waiting state or whose line was being written back, and never found its
line resident while its port's response queue was full or no write-buffer
entry was free. The victim was never a clean line, so the release of a
clean victim's macro rows and of its write-buffer entries did not run.
Every operation marks its words dirty, so a line stays clean only when it
was filled ahead of a GRANT and its resend then failed its record check.
More directed stimulus may reach these states. They are left open because
both levels are above the bar.

The other two are in the top and no legal input reaches them. The
register-port state register has no input that leads to its unused code,
and the saturation of the response credit counter needs a 256th credit,
which the interface forbids the fabric to give. Both are candidates for an
exclusion with these reasons, and neither is needed to meet the bar.

coverage-2: with the checks of mutants-3
----------------------------------------

``signoff run --only coverage`` was repeated on both configurations with the
bench of mutants-3, whose misses run adds two requests to one word behind
older misses on every slice and a sweep over 41 lines of slice 1. Each run
took about 5 minutes on 3 cores. No exclusion is configured at either level.

::

   slice    lines pass 99.715 % (at least 90), 1051 of 1054 covered
   slice    branches pass 99.031 % (at least 90), 409 of 413 covered
   cluster  lines pass 99.483 % (at least 90), 1347 of 1354 covered
   cluster  branches pass 98.891 % (at least 90), 535 of 541 covered

=============  ===============  ===============  ======
Level          lines            branches         bar
=============  ===============  ===============  ======
slice          99.7 %           99.0 %           90 %
cluster        99.5 %           98.9 %           90 %
=============  ===============  ===============  ======

The figures and the unreached lines and branches are the same as in
coverage-1. The new stimulus reaches no branch that the bench missed
before: the re-lookup of a waiting miss is still never offered for an entry
that has already left the waiting state, and the victim is still never a
clean line.
