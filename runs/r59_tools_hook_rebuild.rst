r59: the router's noise-cure setting moved into tools/
=====================================================

Release 1.1.1's top placement stage called the router's own command ``set_signoff_parts -noise_cures 0``
in ``flow/top/8_detail_place.tcl``, outside ``tools/``. Commit 7c7d42a moves it into
``tools/top_placement.tcl``, which the stage sources, and adds the file to the stage's stamp.

Run
---

``make build/lfe_top/final/lfe_top.def THREADS=6`` on the development build, whose stamps came from an
earlier state, rebuilt every stage of both levels, partition and top, in about 20 minutes. The final
files keep release 1.1.1's checksums (MD5, first eight digits):

=================================  ==============  ==============
File                               Release 1.1.1   This run
=================================  ==============  ==============
``lfe_partition/final/...def``     4859c08c        4859c08c
``lfe_partition/final/...v``       429dfd5c        429dfd5c
``lfe_top/final/lfe_top.def``      e6296157        e6296157
``lfe_top/final/lfe_top.v``        8d363ac8        8d363ac8
=================================  ==============  ==============

The top's cell report reads as before: ``cells: 49962 standard cells, 8337.5 um2, 4356 taps, 464773
fillers, 8 SRAMs, SLVT 2.0%``. A later rebuild of the partition at 8 threads (a make call without
``THREADS=6``) gave the same partition DEF and netlist, so the router's result does not depend on its
thread count here.
