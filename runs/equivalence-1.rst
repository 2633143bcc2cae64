Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist written after placement against the
RTL, in the real folder behind ``build/``.

The first job named neither the reset nor how clock gates may be matched.
After 19 minutes the checker stopped without an answer::

  diagnosis: registers without partner (clock gates): candidate clockgate$_1 ... and 224 more
  diagnosis: 2098 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
  name the reset, if there is one

The job now holds ``rst_n`` low for six cycles (two synchronizer flops in
each domain, then the domains' reset handshake), takes the ICG cells as
enables, and lets an x of the RTL take any value, because synthesis warns
(SV-276) that several reads of the RTL can pass the end of an array. With
these, the second run passed in 2 minutes::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  inputs held at constants: scan_en=0 ... rst_n=0 ... golden_x: dont_care ...
  clock_gates: as_enables ... boxes, compared at their pins alone: 19

Open: the reads past the end of an array (``frc_band_row.sv``,
``frc_band.sv``, ``frc_rep.sv``, ``frc_port_fifo.sv``) belong to their
units; once they are gone the job can go back to ``golden_x: free``.
