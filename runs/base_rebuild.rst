Base rebuilt after the revision
===============================

The revision keeps the base netlist and redoes placement and routing with
the same scripts. What it does differently is chosen by the variant name in
the flow's settings (the strip height, its band-density limit) and by the
base's scan order, which it reads from the base's build. To show that this
work leaves the base untouched, we rebuilt the base from the synthesized
netlist in a build folder of its own, after both revisions had been laid
out, with the same thread count (8), and compared the final files.

=================  ================================================================
File               SHA-256, base of record and rebuilt base
=================  ================================================================
``final.def``      ``f0a0c3f4792e663ebc7875644ab25db6cdb68070397d64d229594e43675e9a11``
``final.gds``      ``33a43041a03f12af21918633efbac16a97a36715075747a8b02ccb4a15352546``
=================  ================================================================

Both files are equal byte for byte. The rebuild ran
``make LAYOUT=build/base_again build/base_again/base/final.gds`` with the
RTL frozen and the floorplan growth of 1.115. The GDS is written without timestamps for this
reason, and the DEF carries none. The revision's own final files at the same
point were ``f46f7f5a...d007`` (DEF) and ``81576846...2c8e`` (GDS).

The flow repeats exactly only at a fixed thread count. A run at another
count gives a different, equally valid layout, so the figures in this
repository all come from runs at 8 threads.
