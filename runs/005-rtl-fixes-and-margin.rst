Run 005: RTL fixes and the synthesis margin
===========================================

After runs 002 to 004 the lanes' multiplier, product-sum and accumulator
stages, the weighting mean stage and the power map's averaging stage were
restructured without changing any latency (commits d5285a7, 1bfb267 and
895b889): the lane registers its tap choice and restart flag and holds each
coefficient twice, weighting forms the two antenna means in one stage and
adds them ahead of the ``LOG(I)`` search, and the power map averages in two
stages. The RTL of commit d17f32c was then synthesized with 40 ps and with
60 ps of extra setup uncertainty and placed without setup repair.

=======  ==========  =======  ======  ======  ======  ======
run      margin      cells    SLVT    WNS     TNS     hold
=======  ==========  =======  ======  ======  ======  ======
003      60 ps       77,048   24.2%   -23.3   -357    +5.5
005      40 ps       74,141   17.4%   -40.1   -1,689  +6.9
005      60 ps       76,863   20.8%   -34.8   -698    +6.8
=======  ==========  =======  ======  ======  ======  ======

The worst paths are no longer in the lanes but in the pilot extractor's write
register (``ps_wr_data``), where one decision fans out over 256 bits; placement
with setup repair handles that. The 60 ps margin went into the synthesis
script, since it keeps SLVT at 20.8% with room for the repair steps and cuts
TNS by more than half against 40 ps.
