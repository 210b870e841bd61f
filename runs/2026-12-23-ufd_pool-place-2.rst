Top at four rounds with scan, placement
=======================================

The top built at ``WINDOW_ROUNDS`` = 4 with the tile's placed abstract, scan
flops swapped after the floorplan and 50 chains stitched after global
placement (``make ufd_pool-place``, 10 threads). It includes the timing
fixes of run ``2026-12-23-ufd_pool-place`` (``syn_ready`` gated at the pin,
registered test-mode reset bypass, tournament compare a cycle earlier) and a
flow SDC that takes core_clk and the shift phases as exclusive behind the
clock muxes.

::

    floorplan: die 184.464 x 530.280 um, spine 49.120 um, cells 9090 um2, memories 7256 um2
    floorplan: utilization 52.3% of the free area
    floorplan: 40 bumps on a 50 um array from (17.20, 15.12), 4 left out over the keep-out
    scan: 16105 scan flops on 50 chains of 322 to 323 flops; pool-wide 322 to 328
    scan: 50 chains of 322 or 323 flops, 50 test_mode gates, 55410 um of chain links by distance
    place: 51081 cells, 9621.9 um2, 6.6% SLVT
    worst slack max 11.855
    tns max 0.000
    worst slack min 9.276

Two floorplan changes were tried on the way and taken out again:

- An inclusive region held the 139 cells of the clock controller in the
  south-west pocket beside the ``core_clk`` pin, to shorten the clock path
  that a tree built on the earlier placement found 600 um long. Global
  placement diverged on it, over the whole pocket and over the band above the
  ring memories alike::

      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- Rows cut one site short of the 10 um channel, so that the cut would not
  snap outward to 10.04 um, left the end caps outside rows::

      [WARNING DPL-0004] Placed in rows check failed (3417).
      [ERROR DPL-0033] detailed placement checks failed.

The channel stays at 10.04 um (listed in ``signoff/pending``), and the clock
controller stays where the placer puts it.
