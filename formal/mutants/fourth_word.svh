// Case in which the send choice of hb_stage goes on to the fourth word: the
// three older words have nothing left to send and owe no empty last beat, and
// the output register can take a beat.
`define REACHES_FOURTH_WORD(stage) \
  (stage.room && !stage.end_owed \
   && !stage.unsent[stage.age_slot[0]] && !stage.end_after[stage.age_slot[0]] \
   && !stage.unsent[stage.age_slot[1]] && !stage.end_after[stage.age_slot[1]] \
   && !stage.unsent[stage.age_slot[2]] && !stage.end_after[stage.age_slot[2]] \
   && (stage.unsent[stage.age_slot[3]] || stage.end_after[stage.age_slot[3]]))
