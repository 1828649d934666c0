Rebuilds by content
===================

Every file that a flow rule writes keeps a stamp beside it, named after the
file with ``.inputs`` appended (beside the first output, for a rule with
several). The stamp holds a SHA-256 of each prerequisite and of each make
variable that the recipe reads. Every stamped target depends on
``FORCE``, so make always hands it to ``scripts/stamp.py``, which compares the
stamp with the current inputs. The recipe runs only when an output is missing,
the stamp is missing or an entry differs, and the stamp is written after the
recipe succeeds. File dates are not compared. Paths under the checkout are
stored relative to it, so another checkout over the same build folder finds
the same stamps.

.. list-table::
   :header-rows: 1

   * - Target
     - Files hashed
     - Variables hashed
   * - Memory Liberty copies
     - the kit's Liberty file, ``flow/macro_liberty.py``
     - none
   * - Synthesis (``1_synth.odb`` in build/flow/orfs, with ``1_synth.v``)
     - the RTL, the functional SDC, ``flow/config.mk``, the Liberty copies
     - ``FLOW_HOME``, ``FLOW_THREADS``, ``FLOW_DONT_USE``
   * - Floorplan to ``final.odb``
     - the upstream database, the stage's Tcl script, ``common.tcl``, the
       settings file, the functional SDC, the Liberty copies
     - ``OPENROAD``, ``FLOW_THREADS``, ``FLOW_ENV`` (library lists, don't-use
       list, paths, and the fast corner from the clock tree on)
   * - ``final.gds``
     - ``final.def``, ``flow/scripts/gds.py``
     - ``GDS_LEFS``, ``GDS_CELLS``
   * - Views
     - the database, the session's Tcl scripts, SDC files and Liberty copies
     - ``OPENROAD``, ``VIEWS_THREADS``, ``VIEWS_ENV``, the corner's library list
   * - The checks' gate netlist
     - the database, ``tb/gate/write_netlist.tcl``
     - ``OPENROAD``

The kit's cell Liberty and LEF files, OpenROAD-flow-scripts and the tool
binaries are hashed by path only. After you install a new tool or kit, you
must remove the stamps (or the build folder) to rebuild.

Note that ``FLOW_THREADS`` is part of every stage's stamp. If you run a later
target, such as ``make check-reset-x``, with a thread count other than the one
the flow was built with, every stage reruns. A check target that was run here
without ``FLOW_THREADS=4`` reran synthesis, floorplan and pdn with
``$FLOW_THREADS changed``.

Runs
----

The flow was built to the power grid on commit 40467c3 with
``make pdn FLOW_DIR=build/stamps FLOW_THREADS=4``. Synthesis took 106 s,
floorplan 12 s and pdn 69 s, 3 min 7 s in all.

A touched settings file reruns nothing:

.. code-block:: text

   $ touch flow/floorplan.yaml
   $ make pdn FLOW_DIR=build/stamps FLOW_THREADS=4
   build/stamps/lib/fakeram7_64x256.lib: up to date
   build/stamps/lib/fakeram_256x128.lib: up to date
   build/stamps/lib/fakeram_256x64.lib: up to date
   build/stamps/lib/fakeregfile_128x64.lib: up to date
   build/stamps/orfs/results/asap7/sge/base/1_synth.odb: up to date
   build/stamps/sge/2_floorplan.odb: up to date
   build/stamps/sge/3_pdn.odb: up to date

A fresh clone whose build folder is a link to the kept one gives the same
seven lines, in 0.5 s, although every source in it is newer than every
database:

.. code-block:: text

   $ git clone . /tmp/stamps-clone
   $ ln -s "$(readlink -f build)" /tmp/stamps-clone/build
   $ cd /tmp/stamps-clone
   $ make pdn FLOW_DIR=build/stamps FLOW_THREADS=4

In the same clone, ``make detail_place`` and ``make views`` (on a copy of the
routed database) also reported every target up to date, in 0.7 s and 3.0 s.

A real change of content reruns the stage that reads it and every stage after
it. The M8 strap pitch was set from 10.8 to 21.6 um in the settings file:

.. code-block:: text

   $ sed -i 's/^  m8_pitch_um: 10.8$/  m8_pitch_um: 21.6/' flow/floorplan.yaml
   $ make pdn FLOW_DIR=build/stamps FLOW_THREADS=4
   build/stamps/lib/fakeram7_64x256.lib: up to date
   build/stamps/lib/fakeram_256x128.lib: up to date
   build/stamps/lib/fakeram_256x64.lib: up to date
   build/stamps/lib/fakeregfile_128x64.lib: up to date
   build/stamps/orfs/results/asap7/sge/base/1_synth.odb: up to date
   build/stamps/sge/2_floorplan.odb: rerun, flow/floorplan.yaml changed
   == 2_floorplan
   2_floorplan: 9 s
   build/stamps/sge/2_floorplan.odb: stamped 12 inputs
   build/stamps/sge/3_pdn.odb: rerun, flow/floorplan.yaml changed
   == 3_pdn
   3_pdn: 61 s
   build/stamps/sge/3_pdn.odb: stamped 12 inputs

Floorplan does not read the strap pitch, and its database came out byte for
byte as before. The pdn database changed. After the edit was reverted, both
stages ran again with the same reason, and ``3_pdn.odb`` had the SHA-256 of
the first build (``15f2248b``).

A failed stage leaves no stamp. With ``OPENROAD=false`` the check printed
``rerun, $OPENROAD changed`` and the floorplan stage failed. The next
``make pdn`` reran floorplan (``rerun, no stamp``), which wrote the same
database as before, so pdn stayed up to date.

.. list-table::
   :header-rows: 1

   * - Case
     - Dates (6354a55, dry run)
     - Content (run)
   * - ``touch flow/floorplan.yaml``, then ``make pdn``
     - floorplan, pdn
     - nothing, 0.5 s
   * - fresh clone over the kept build, ``make pdn``
     - four Liberty copies, synthesis, floorplan, pdn
     - nothing, 0.5 s
   * - fresh clone over the kept build, ``make detail_place``
     - as above, with scan and both placements
     - nothing, 0.7 s
   * - fresh clone over the kept build, ``make views``
     - four Liberty copies, the physical session, three timing views, the
       abstract
     - nothing, 3.0 s
   * - strap pitch edited, ``make pdn``
     - floorplan, pdn
     - floorplan, pdn
   * - ``touch`` of ``2_floorplan.odb``, then ``make detail_place``
     - pdn, scan and both placements
     - nothing

The date column comes from ``make -n`` in a clone of 6354a55 over the same
build folder, with the sources dated before the build for the touched files
and the edit. The edit and the failed stage were run on 40467c3, and the other
content cases on 18a6d93, which differs from it only in the views and checks.
The same build was taken on through detailed placement (scan 11 s, global
placement 129 s, detailed placement 64 s), and ``check-floorplan``,
``ci-check-utilization``, ``ci-check-reset-x``, ``ci-check-scan-shift`` and
``check-bump-map`` passed on it.

The stages from the clock tree to ``final.odb`` were not run with stamps. Their
recipe is the one the placement stages use, and a dry run shows the fast-corner
libraries in the clock-tree stamp and not in the detailed-placement stamp. The
GDS recipe was run once on a copy of the routed ``final.def``. The views were
run on a copy of the routed ``final.odb``.
