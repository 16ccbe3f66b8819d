Run 31: sign-off of the metal ECO
=================================

``signoff run signoff/veena_ppe_metal_eco.toml --record`` ran on the layout
of run 30 (routed DEF MD5 ``08452037``, netlist ``286475dc``), in the working
tree of commit 112fa7a for the configuration and of commit cee07d3 for the
patched testbench, with the lock beside the checkout.

First attempt
-------------

The first attempt (4 threads) ran beside run 32. Three minutes in, a make
target of the ECO's own checks rebuilt the metal ECO, because a settings
file among its inputs had changed after run 30 (the mask list was added to
``eco/settings_metal.mk``). The rebuild deleted the ECO's results while it
ran, so sign-off's ``frozen`` check found no DEF and the ``goals``, which
take their figures from it, measured none::

    ERROR frozen       0 of 1 items passed, 26 s
            error run: files.def: there is no file build/flow/results/asap7/veena_ppe/metal_eco/6_final.def
    FAIL  goals
    SIGNOFF FAIL veena_ppe_metal_eco (not signed off): 27 passed; failed: frozen, goals

The rebuild wrote the same DEF and netlist (MD5 ``08452037`` and
``286475dc``), and every other check read that layout, so the 27 checks that
ran passed on the layout of run 30. The attempt took 5,486 s and peaked at
17.1 GiB. No sign-off run and no rebuild have been started beside each
other since.

Second attempt
--------------

The second attempt ran alone, on 6 threads, with nothing else touching
the ECO's results. It took 2,965 s and peaked at 20.1 GiB, 1,915 s in::

    PASS  crossings    7 of 7 items passed, 250 s
    PASS  frozen       11 of 11 items passed, 507 s
    PASS  equiv        6 of 6 items passed, 577 s
    PASS  coverage     3 of 3 items passed, 613 s
    PASS  bench        16 of 16 items passed, 1266 s
    PASS  rtl          6 of 6 items passed, 1433 s
    PASS  mutants      2 of 2 items passed, 2949 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS veena_ppe_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off measured 0 cells added, removed, resized or moved and 55 nets
rerouted, each at its goal, and found the base layers, clock tree, ports,
pins, pin order, outline and the layers V7 to V9 and M8 to M9 as in the
base.

What the checks show
--------------------

* ``equiv`` and ``rtl`` prove the routed netlist equal to the synthesized
  patched RTL and to the patched RTL.
* ``crossings`` passes with the base's entries unchanged. Both new flops
  are spare flops on ``clk`` leaves, and the bridge's fields that they read
  are covered by the qualified entry (S3).
* ``bench``: the twelve runs pass on the patched RTL, with the hold phases
  inside ``errors`` (runs/r21). ``gatesim`` runs the twelve on the
  synthesized patched netlist and on the routed ECO netlist from three
  random starts and from all ones, so the back-to-back failures and the
  release sweep also run on the spare cells.
* ``coverage``: 99.65% of lines and 98.96% of branches of the patched RTL.
* ``mutants``: 90% killed in all and in control. The draw of 50 mutants
  held two in the register file, both caught, and none in the new hold
  logic. The eleven broken register files of the testbench record
  (runs/r21) each fail the patched ``errors`` run.
* Timing, power and IR drop equal the base's (setup +48.2 ps, hold
  +6.3 ps, 128.4 mW, 2.23%), since the patch only adds short paths with
  hundreds of picoseconds of slack.
