# Gates of the bounds-write change, each on a spare cell of release 1.2. The mapping was made by hand
# from the patched register file and the release 1.2 netlist, and the sign-off equivalence proves it.
#
# Nets in lower case without a prefix are found in the database by flow/eco.tcl:
#   write_n      inverted write strobe of the register file (fan-in access_valid and access_write)
#   decode_Q     address term of BOUNDS_Q at the hold gate of queue Q, 1 when another address is held
#   empty_Q      1 while queue Q holds no frame (fan-in the frame count of queue Q), as STATUS reads it
#   status_n     0 while STATUS is addressed, at the read multiplexer
#   rdata_B      read data into core_rdata[B] in release 1.2
#   reset        the core reset net of the nearest register of the register file
# Nets named eco_* are made here. An input not named stays on its cluster's tie cell.
#
# The hold gate of queue Q (hold_Q) is the gate in front of every BOUNDS_Q register that holds the register
# while write_n or decode_Q is high. Its decode input is moved to eco_refuse_n_Q, which is also high while
# the queue holds a frame:
#   eco_load_Q     = write_n nor decode_Q            (a write to BOUNDS_Q as addressed)
#   eco_refuse_n_Q = eco_load_Q nand empty_Q         (0 for an accepted write)
#   hold_Q         = write_n or eco_refuse_n_Q       (release 1.2's gate, new input)
#   flag Q        <= eco_load_Q ? eco_refuse_n_Q : flag Q, which is 1 for a refused write and 0 for an
#                    accepted one, on a spare flop with the core reset
#   core_rdata[4+Q] <= rdata_(4+Q) | (status & flag Q)

# queue 0, in the cluster north of the register file
gate spare_9.nor2_1   {A write_n B decode_0}                     {Y eco_load_0}     "bounds write to queue 0"
gate spare_9.nand2_1  {A eco_load_0 B empty_0}                   {Y eco_refuse_n_0} "refusal of queue 0's bounds write"
gate spare_9.mux2_1   {S eco_load_0 A0 eco_flag_0 A1 eco_refuse_n_0} {X eco_flag_next_0} "flag 0 set or cleared by the write"
flop spare_9.sdfrtp_1 {D eco_flag_next_0 RESET_B reset}          {Q eco_flag_0}     "STATUS bit 4, refused write to queue 0"
cut  hold_0 B eco_refuse_n_0                                                         "queue 0's bounds load refused"

# Queue 1's write term, flag 2 and the read-back of queues 0 and 1, in the cluster east of the register file.
# Flags 1 and 2 stand one cluster east of their write terms, so that no gate drives more than one pitch
# of wire (two pitches, from spare_5 to spare_7, gave 66 fF on a nor2_1 against its 50 fF at the slow corner).
gate spare_6.nor2_1   {A write_n B decode_1}                     {Y eco_load_1}     "bounds write to queue 1"
gate spare_6.nand2_1  {A eco_load_1 B empty_1}                   {Y eco_refuse_n_1} "refusal of queue 1's bounds write"
cut  hold_1 B eco_refuse_n_1                                                         "queue 1's bounds load refused"
gate spare_6.mux2_1   {S eco_load_2 A0 eco_flag_2 A1 eco_refuse_n_2} {X eco_flag_next_2} "flag 2 set or cleared by the write"
flop spare_6.sdfrtp_1 {D eco_flag_next_2 RESET_B reset}          {Q eco_flag_2}     "STATUS bit 6, refused write to queue 2"
gate spare_6.nor2_2   {A status_n}                               {Y eco_status}     "STATUS addressed, B tied low"
gate spare_6.inv_2    {A rdata_4}                                {Y eco_rdata_n_4}  "read data bit 4 inverted"
gate spare_6.nand2_2  {A eco_status B eco_flag_0}                {Y eco_status_n_4} "flag 0 read"
gate spare_6.o21ai_1  {A1 eco_rdata_n_4 B1 eco_status_n_4}       {Y eco_rdata_4}    "read data bit 4 with flag 0, A2 tied low"
cut  core_rdata_4 D eco_rdata_4                                                     "read data bit 4"
gate spare_6.a21oi_1  {A1 eco_status A2 eco_flag_1 B1 rdata_5}   {Y eco_rdata_n_5}  "read data bit 5 with flag 1, inverted"
gate spare_6.inv_1    {A eco_rdata_n_5}                          {Y eco_rdata_5}    "read data bit 5"
cut  core_rdata_5 D eco_rdata_5                                                     "read data bit 5"

# write terms of queues 2 and 3, and flag 3, in the cluster west of the register file
gate spare_5.nor2_1   {A write_n B decode_2}                     {Y eco_load_2}     "bounds write to queue 2"
gate spare_5.nand2_1  {A eco_load_2 B empty_2}                   {Y eco_refuse_n_2} "refusal of queue 2's bounds write"
cut  hold_2 B eco_refuse_n_2                                                         "queue 2's bounds load refused"
gate spare_5.nor2_2   {A write_n B decode_3}                     {Y eco_load_3}     "bounds write to queue 3"
gate spare_5.nand2_2  {A eco_load_3 B empty_3}                   {Y eco_refuse_n_3} "refusal of queue 3's bounds write"
gate spare_5.mux2_1   {S eco_load_3 A0 eco_flag_3 A1 eco_refuse_n_3} {X eco_flag_next_3} "flag 3 set or cleared by the write"
flop spare_5.sdfrtp_1 {D eco_flag_next_3 RESET_B reset}          {Q eco_flag_3}     "STATUS bit 7, refused write to queue 3"
cut  hold_3 B eco_refuse_n_3                                                         "queue 3's bounds load refused"

# flag 1 and the read-back of queues 2 and 3, in the cluster beside the read data registers
gate spare_7.mux2_1   {S eco_load_1 A0 eco_flag_1 A1 eco_refuse_n_1} {X eco_flag_next_1} "flag 1 set or cleared by the write"
flop spare_7.sdfrtp_1 {D eco_flag_next_1 RESET_B reset}          {Q eco_flag_1}     "STATUS bit 5, refused write to queue 1"
gate spare_7.a21oi_1  {A1 eco_status A2 eco_flag_2 B1 rdata_6}   {Y eco_rdata_n_6}  "read data bit 6 with flag 2, inverted"
gate spare_7.inv_1    {A eco_rdata_n_6}                          {Y eco_rdata_6}    "read data bit 6"
cut  core_rdata_6 D eco_rdata_6                                                     "read data bit 6"
gate spare_7.inv_2    {A rdata_7}                                {Y eco_rdata_n_7}  "read data bit 7 inverted"
gate spare_7.nand2_1  {A eco_status B eco_flag_3}                {Y eco_status_n_7} "flag 3 read"
gate spare_7.nand2_2  {A eco_rdata_n_7 B eco_status_n_7}         {Y eco_rdata_7}    "read data bit 7 with flag 3"
cut  core_rdata_7 D eco_rdata_7                                                     "read data bit 7"
