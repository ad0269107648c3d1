==========================================
r05b: fixes of the first sign-off's misses
==========================================

The whole sign-off run r05 failed structure, crossings, electrical and
record (``r05_signoff_failures.txt``). The fixes were:

- structure: ``apb_pwdata[31:16]`` is unread because no register has a
  writable field above bit 15. The bits are listed under ``[[allow]]``.
- electrical: ``rst_n``, ``presetn`` and ``scan_in`` met logic with no
  buffer. Detailed placement now buffers every switching input.
- crossings: the raw resets reached every APB register through the scan
  bypass muxes, because the functional SDC bounded ``scan_mode`` by a maximum
  delay alone. It is now held low by case analysis, as the interface requires
  in functional use.

The layout was rebuilt from detailed placement and checked with
``signoff run --only crossings,sdc,constrained,exceptions,slack,structure,electrical,clocks``.

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  figures: setup_slack_ns=0.80068 hold_slack_ns=0.043359

The following table compares the two runs.

============== ========== ==========
Figure         r05        r05b
============== ========== ==========
Setup WNS      +0.933 ns  +0.801 ns
Hold WNS       +0.001 ns  +0.043 ns
structure      fail       pass
crossings      fail       pass
electrical     fail       pass
============== ========== ==========

Not run on r05b: the decks, power, drop, gate-level simulation and the other
checks of a whole run, and the record, which only a whole run can write.
