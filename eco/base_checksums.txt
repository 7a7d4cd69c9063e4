# release 1.2's routed base, written by make base_checksums
daefa86e1f89597495fd9582fa128e9a7d66bb9a64a4e6de0a6d01fc2971933c  build/saddleback/final.def
e32bd507376428515a92159560a63822401c893f498c94f82881a523638ca689  build/saddleback/final.v
9e234827502f83a53d8dd18d92cc4b6ab92280cb77dd1a680d8ec41c23a3dfaa  build/saddleback/final_power.v
8bf96c57ebe5d6ed0f2f08c3377d9346f3ce325127333bdfeea94a5c52eb937d  build/saddleback/synth.v
