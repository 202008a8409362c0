Partition repair with the SDC read on the extraction, one round, a split pass and slew sizing
=============================================================================================

Run cep_group-sdc-after-2: the partition of commit 651d537 with the changes
in ``runs/cep_group_sdc_after_second.patch``, from release 1.0's routed
database (the stages up to detailed route are those of release 1.0 and of
commit 651d537), on 3 threads, then ``signoff run signoff/cep_group.toml``
on 3 jobs. It is the next step that the record "Fourth density attempt:
classifier in the east tile column, front end padded" named for run
cep_group-sdc-after. It is not in release 1.1 (see the end).

Changes
-------

- The repair and size stages read the SDC after the routed extraction, as
  the top's do (the change of commit 9b51962).
- One repair round (``ECO_ROUNDS=1`` in place of 4), since the second round
  of run cep_group-sdc-after stopped in repair_timing (GRT-0703).
- The size stage first runs the split pass of ``flow/common/eco_split.tcl``
  (repeaters half way along routed nets over 304 ps, nets of 20 um and
  more), then sizes with ``-repair {slew setup}``.
- Two faults of the split pass that the partition showed, fixed in
  ``flow/common/eco_split.tcl``:

  - The walk along a routed wire joined only the end points of its
    segments, so a branch that starts inside another segment (a T junction)
    was cut off: ``the wire of u_rule_regs/net2511 does not join its driver
    to u_rule_regs/_6721_``. Every point of the wire that lies on a segment
    now splits it.
  - After a split, the loads moved to the repeater's net were tried in the
    same round, before that net was routed: ``size_split1_net1 is not
    routed``. The repeater's nets now wait for the next round.

What it gave
------------

.. code-block:: text

   timing: eco_round1 setup WNS 0.2 ps TNS 0.0 ps at slow, hold WNS 5.5 ps at fast, 17.6 ps at slow
   size_split1: 17 pins over 304 ps
   size_split1: u_rule_regs/net2511, 103.1 um of wire to u_rule_regs/_6721_/C, split by size_split1_1 at (34.28, 9.52)
   size_split2: 0 pins over 304 ps
   timing: size setup WNS 13.0 ps TNS 0.0 ps at slow, hold WNS 5.5 ps at fast, 17.6 ps at slow
   SIGNOFF FAIL cep_group (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The eight rule-register pins that the first round left up to 334 ps all
hang on one net, which a BUFx16f could not bring under the limit; one
repeater on it cleared every pin. Sign-off passed every group but
``rebuilt``, which had no hand-off to compare (``make handoff`` was not run
in this build), so it failed without judging anything:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - cep_group-sdc-after-2
   * - setup at SS, sign-off
     - +9.0 ps
     - +13.0 ps
   * - hold at FF, sign-off
     - +6.1 ps
     - +5.5 ps
   * - port skew, clock slew
     - 30.7 ps, 48.1 ps
     - 30.3 ps, 48.8 ps
   * - cells after repair, utilization
     - 26,709, 55.2%
     - 26,685, 55.2%
   * - IR drop
     - 0.16%
     - 0.16%

Not in release 1.1
------------------

Release 1.1 was built while this ran, from the stages of release 1.0. The
change alters the partition's views, so the top must be built on them and
its hold (+3.0 ps at release) checked before it can be released; the split
pass's fixes also reach the top's size stage, which sources the same
procedure. Both go into the next release with a full ``make signoff``.

To remake it, apply the patch to commit 651d537 and run ``make
cep_group-final cep_group-views`` and ``signoff run signoff/cep_group.toml``.
