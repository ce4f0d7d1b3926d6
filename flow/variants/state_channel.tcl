# The keep-out along the state macro's pin edge one placement site wider

set state_channel 12.054
