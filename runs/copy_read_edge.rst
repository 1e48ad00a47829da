Edge of the copy read
=====================

The first run of the testbench on the whole RTL passed six of its seven runs. ``table_access`` failed at lane cycle 43,059: symbol 34 of frame 1,452 (pattern 0x3a4, copy word 0x74) was decided 1 where the bench and the model expected 2. The refresh had written the copy word with correction -16 at the end of cycle 43,053, and the RTL's lookup used the older -19.

The specification said that the copy is read "at the advance edge" in stage E8, without saying which. The model and the bench read at the edge that moves a frame from E8 to E9. The RTL forms the pattern from the decisions held in E7 and reads at the edge that loads E8, as the plan's stage table has it (SRAM data in E9). With the bench's lookup moved one advance earlier, all seven runs passed on the RTL.

The specification now says that the work of stage Ek is done on register E(k-1) and ends at the advance edge that loads Ek, and that the copy is read at the edge that loads E8. The model and the bench follow it. All seven runs then passed on the RTL in 7.4 s of simulation.
