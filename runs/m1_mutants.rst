M1: mutants on the RTL of bpc_top
=================================

``signoff run signoff/bpc_top.toml --only lock,design,bench,mutants`` on
commit 88b83e8 (TAPS 3) passed the mutants check in 220 s with four threads:

::

   PASS  mutants      2 of 2 items passed, 220 s
   note: survivor 13 (all): rtl/bpc_sync.sv:11: u_sample_sync.u_toggle_sync.data_out is never reset
   note: survivor 17 (all): rtl/bpc_sram_1p_256x32.sv:15: u_quad2.u_fetch.u_delay_table.write stuck at 0 in '!write', ...
   note: survivor 25 (all): rtl/bpc_booth_rows.sv:77: u_predictor.u_loop_rs_rows.g_digit[4].magnitude[0] stuck at 1 in '~magnitude', ...
   note: survivor 98 (control): rtl/bpc_row_buffer.sv:83: 'settled || !edge_count[11]' stuck at 1, ...

The score was 27 of 30 caught over all modules (three more were set aside by
the tool's rule for RAM pins and scan mode, and redrawn) and 19 of 20 in
control logic, against bars of 26 and 14. What each survivor changes, as far as we could reason it out:

* 13 leaves the toggle synchronizer's second stage without its reset. After
  a core reset it may hold the old toggle for one edge, but the sample gate is
  on for edges 0 to 3, which covers every value the edge detect can see from
  it. No output changes, so no test can catch it.
* 17 keeps the delay table's read enable high during its writes. The read
  data of a write slot is never used, since offsets are taken from read
  slots only. No output changes.
* 25 changes one Booth partial-product bit of LOOP_K * RS when digit 4 of
  LOOP_K is negative. The cases used LOOP_K = 5578, whose digit 4 is positive,
  so this was a weakness of the cases. The run ``loop_gain`` (commit 9656c6d)
  drives the product through LOOP_K values that give every Booth digit every
  window, with RS near carries into bit 16. A copy of the RTL with this one
  mutation fails it with 12,754 mismatches, while the RTL passes.
* 98 lets the row buffer write during the four edges before its first word,
  into the address of word 255. Those words are marked empty by the read rule
  until word 255 is written properly, so no output changes.
