# the timing views of a block leave the sign-off setting of its repairs out
set_signoff_aim -off
