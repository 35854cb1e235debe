Own checks of layout F6 and the fifth whole sign-off
====================================================

Layout F6 was rebuilt from an empty build folder (``make final THREADS=8``,
the flow of commit ``0b3a172`` on the frozen RTL of commit ``14583c5``) in
about 11 minutes. Its final stage read setup and hold WNS of 0.0 ps at both
flow corners on the flow's extraction, as in F6 before.

Before the whole run, a 24 GB swap file was added on the machine, outside the
project, because runs W2 to W4 had ended about 90 to 105 minutes in, W2 by the
memory limit and W3 and W4 by shutdowns of the machine at the same stage of
the run. It is not part of the build.

K6, the own checks and views on F6
----------------------------------

Run K6 is ``make -k views checks liberty stack`` on F6, with the scan shift
on the final netlist ``build/flow/final/tempest_rdo.v``, the netlist that
``make signoff`` gives it. (The first call named a netlist path that does
not exist, and the scan check failed as it should, with "can't run"; it was
then run alone on the right path.)

======================================  ============  =========================
check                                   limit         K6 on F6
======================================  ============  =========================
no unknown control output after reset   0             0 of 18,000 samples
                                                      (9 outputs, 2 seeds,
                                                      1,000 cycles each)
turnaround to the successor's lanes     5 cycles      5 for all 380 measured;
                                                      40 entered before their
                                                      predecessor returned
scan shift, final netlist               8 chains      8 of 8 (4,275 or 4,276
                                                      flip-flops a chain)
utilization, placed                     70 %          58.3 %
SLVT share of cells                     25 %          0.0 % of 140,030
clock insertion from the pin, SS        350 ps        384.6 ps (fail)
clock skew, SS                          80 ps         51.4 ps
Liberty models against extracted        10 ps         6.01 ps (setup of
                                                      ``recon_valid`` at SS)
stack, link setup at SS, models / flat  0 ps          +52.0 / +52.4 ps
stack, link hold at FF, models / flat   0 ps          +84.0 / +84.3 ps
stack, models against flat, largest     --            1.6 ps
======================================  ============  =========================

The figures are those of K5 and K4 on the same layout, to the last digit. The
clock check reads the clock tree stage (registers 333.2 to 379.3 ps, memory
clock pins 360.3 to 384.6 ps, latest at ``u_nodes.u_mem/clk``); its row stands
in ``signoff/pending``.
