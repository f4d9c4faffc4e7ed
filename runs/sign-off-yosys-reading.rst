Mutant check: the RTL as Yosys reads it
=======================================

The first mutant check of ``gourami_sbr`` (``signoff run --only mutants``,
commit b66eebe) stopped before drawing any mutant, because
the bench failed with no mutant on::

    error run: with no mutant on, run test=config of gourami_sbr_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: MISMATCH frames:
    edge 335 (frame E0 335, T0 323, word 0): expected frame 1 word
    66710f562, seen frame 1 word 66710f561

The same runs passed on the source in Verilator. The ``config`` and
``resets`` runs failed, and both write mask words.

Diagnosis
---------

Each unit of the partition was read by Yosys alone (``read_slang``,
``proc``, ``flatten``, ``opt_expr -mux_undef``, ``wreduce``, as the check
does) and swapped into the bench beside the source of the rest. Only
``partition_config`` reproduced the failure. Its mask write,
``corr_mask_o[16*addr_q[1:0] +: 16] <= data_q``, came out as signed shift
logic over a narrowed index and wrote the wrong bits. Synthesis reads the RTL
the same way, so the netlist would have carried the fault.

Fix
---

The mask words are written through a decoded word index, with a constant
part-select in each branch (commit 570696a). With it, the two runs pass on the
Yosys reading, and the mutant check then ran.

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught (all)
     - mutants caught (control)
   * - after the fix, vectors of commit b66eebe
     - 25 of 30 (bar 26)
     - 17 of 20 (bar 14)
   * - vectors strengthened for the survivors (commit 628e02a)
     - 28 of 30
     - 17 of 20

The three survivors that the new vectors catch were an upper correlation
centre of partition 3's window search, a mask bit never set under a hit, and
the S3 write decode of a packet interrupted at S3. Five survivors remain and
are listed in the README.
