# Cluster display bridge

FPGA image of a display bridge on an LFE5U-85F, speed grade 8, CABGA381. It
passes the SoC's 7:1 LVDS video to a 1920 x 720 cluster panel and a 1280 x 480
head-up display with at most four lines of latency, draws safety telltales over
both, and shows each panel's decoded last good frame from SRAM when the video
fails. The design is described in doc/specification.rst and the chapters beside it.

## Test command

    make test

This is what CI runs (`.ci/run`). It is being built up; see Status.

## Status

The formats and unit boundaries are fixed in doc/specification.rst. The units
are not yet built.
