020bec1064371a3d4855b1a8899660d4251d8e78b346790fb224e5c137a65242  srstrack.def
