Releases
========

Each release is named by the commit whose ``make signoff`` from a clean checkout gave its
verdict. That commit rebuilds it, and its run record holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - release
     - commit
     - verdict
     - run record and change
   * - 1.0
     - d549f95
     - SIGNOFF FAIL
     - ``runs/2026-12-23-release-1.0.rst``. First layout through the whole sign-off, with setup
       and the electrical limits still open
   * - 1.1
     - 857de89
     - SIGNOFF PASS
     - ``runs/2026-12-23-release-1.1.rst``. Timing closed, 60.9 mW
   * - 1.2
     - fa765d2
     - SIGNOFF PASS
     - ``runs/2026-12-24-release-1.2.rst``. Clock gates on the register banks, 41.4 mW. The
       start database of the release 1.3 ECO

Release 1.3 (the command check against upsets, spare cells and the metal revision field) has no
verdict yet. Neither the layout ECO on release 1.2's placement nor the full flow on its RTL routes
on this floorplan (``runs/2026-12-24-layout-eco-1.3.rst``), so release 1.2 stays the signed-off
release.
