s/\.enable    (beat_load)/.enable    (beat_load \& read_beat)/
