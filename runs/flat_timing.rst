Flat timing
===========

Timing of aec_top with 4 partitions from the routed netlists and extracted parasitics, one corner a session, with
propagated clocks and the 5% derates of the constraints. Register figures leave out paths from and to ports.

=====  ======  ================  ===============  ===================  ==================
mode   corner  worst setup (ps)  worst hold (ps)  register setup (ps)  register hold (ps)
=====  ======  ================  ===============  ===================  ==================
func   SS      -13.8             24.0             0.0                  29.6
func   FF      -21.1             -216.6           187.9                7.4
shift  SS      54.4              18.3             4199.1               29.1
shift  FF      475.3             3.8              4418.6               7.4
=====  ======  ================  ===============  ===================  ==================

The table was written by ``scripts/flat_timing.tcl`` (``make flat-timing``) on the routed top of run r2 with the routed partitions read by path.

The worst setup and hold figures fail on port paths only. In the flat session the clocks' mean arrival that the input
and output delays refer to is taken from a register inside a partition, whose arrival is read from the partition's own
clock root, so an input is timed as if it arrived about 250 ps early at FF (a hold miss of 216.6 ps on ``sym_p2`` into
port 2's packer) and an output as if it left late. The top's own sign-off, with the partitions as timing views, passes
those same ports. Register-to-register paths meet in every mode and corner. The reference is the next fix of the
script.
