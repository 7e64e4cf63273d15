.. ======================================================================
.. 01-trial-synthesis.rst
.. Trial synthesis and the channel count
.. ======================================================================

===========================================
Trial synthesis and the channel count
===========================================

The first synthesis of the full RTL at the slow corner gave the cell
counts below. The runs used the slow Liberty with the technology LEF for
wire estimates, a 6.666 ns clock and 2 ns port delays, without scan flops
or hold repair.

============  ==================  ===================  ===============  ==========
CHANNELS      rxbf_partition      whole chip, flat     registers        area (um2)
============  ==================  ===================  ===============  ==========
2             22,150              96,127               13,852           2,036,891
3             32,841              139,773              19,458           2,865,466
4             43,309              182,796              25,038           3,688,166
5             54,171              about 226,000        about 31,000     about 4.5e6
============  ==================  ===================  ===============  ==========

The partition is about 55% above the planned 28,000 cells at four channels,
mostly in the delay generator (5,300 cells per channel, four beams of
32-bit terms, eight 33-bit compares and the squares ahead of them) and the
FIR (2,400 cells per channel). The top is 5,900 cells against the planned
18,000, because its sequencer, banks and cascade are small beside the
estimate.

``CHANNELS`` is set to 3, whose flat count of 139,800 lies nearest the
planned 130,000 (four channels give 182,800 and two give 96,100). Placement
adds the SRAM hold cells (two delay cells per input) and repair buffers, so
the placed total is expected near 150,000, which still fits the sign-off
run on this machine. The chip then has 12 channels, the cascade a 48-element
aperture, and 16 SRAMs. The beam rate is unchanged. Nothing was padded or
cut.
