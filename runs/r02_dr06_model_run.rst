Run 02: loop-delay compensation under frequency combining (DR-06)
=================================================================

Commit ``3f0627d``, ``make model-long`` (``model/long_run.py``), the bit-exact reference model alone. Every one of
the 32 tracks runs 999,710 symbols at N = 15 and D = 8, with the tape 0.3% fast, cross-track frequency combining on,
and track 5 given a signal dropout. The check is that the mean timing error of every track is zero within 0.003
sample, about half of what the same run leaves when the loop history holds the track's own frequency.

.. code-block:: text

   signal: 32 tracks, 1245952 samples each, 3226 s
   model: 999711 rotations, 1508 s
   track  symbols   mean error   rms error  lost  slips
       0   999710     +0.00046     0.01041     0      0
       5   999710     +0.00039     0.01037     2      0
      24   999710     +0.00075     0.01045     0      0
      31   999710     +0.00056     0.01044     0      0
   PASS: mean timing error within 0.003 sample on every track (N = 15, speed +0.300%, combining on)

All 32 tracks lie between +0.00037 and +0.00075 sample, with no slips. Track 5 lost sync twice at its dropout and
reacquired. A shorter run of the same script with the history holding the track's own frequency
(``--own-frequency``) gave mean errors of 0.005 to 0.007 sample and failed, so the check does see the fault that
DR-06 describes. The small positive mean that is left is common to every track; its cause was not investigated.

Not covered: the RTL. This run is the model only; the RTL is compared with the model slot by slot in the unit tests
of the timing loop and of sync control.
