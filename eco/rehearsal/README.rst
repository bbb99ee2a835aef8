========================
Rehearsal of a metal fix
========================

This change is made on the final layout of every ``make signoff`` run to show that a late
fix can be made in metal alone, with the spare cells and the revision tie pairs that the
base layers carry. It was first made on the release 1.1 layout. It is never released, and
the base layout keeps its own revision (0x20 from release 1.2, 0x10 in release 1.1).

The change is of the kind that a late fix needs. The metal revision goes to 1, so ID reads
0x00210A04 on the base revision of 1.2 (0x00110A04 on 1.1), and STATUS gains one sticky
bit that is set by an existing event of the result stream:

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - STATUS field
     - Type
     - Set and cleared
   * - 6
     - RESULT_STALL
     - W1C
     - Set in every clk cycle in which res_valid is high and res_ready is low, so it shows
       that the hash engine held the result stream off. Cleared by writing 1 to it and by
       the core reset. It has no interrupt enable and never raises irq.

The bit changes the next state of the read data register for bit 6, whose cone is the
whole read multiplexer, and it needs one new register. A metal fix cannot copy that cone,
so the patch keeps the base logic and adds only the new term on spare gates. On the placed
1.1 database it took one spare flop and seven spare gates, and the revision bit moved from
its TIELO to its TIEHI cell with no gate.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``rtl.patch``
     - Change of ``rtl/``. It sets ``METAL_REVISION`` in ``ppu_revision`` to 1, adds the
       RESULT_STALL register to ``ppu_regs`` and passes it the two result stream signals
       from ``bosham_ppu``.
   * - ``tb.patch``
     - Change of ``tb/bosham_ppu_tb.sv``. It expects the new ID value and keeps the
       bench's own copy of RESULT_STALL, which every STATUS check then compares.

The patched bench checks that RESULT_STALL is low after reset and after the workload run,
in which res_ready is always high. In the random runs it checks that the bit is set after
the instance with held results, stays set after a write of 1 to bits 5 to 2, leaves irq
low with every interrupt enable set, and clears after a write of 1 to bit 6. On the RTL
without the change, six of its seven runs fail.

Running it
----------

``make eco ECO=rehearsal`` applies both patches to a copy of ``rtl/`` and ``tb/``,
synthesizes the copy, builds the patch on the spares of ``build/flow/main/6_final.odb``
and routes only the nets whose pins changed. ``make eco-bench ECO=rehearsal`` runs the
patched bench on the patched RTL. The sign-off configuration of the change is
``signoff/bosham_ppu_eco.toml``, which must give SIGNOFF PASS with its frozen check.
