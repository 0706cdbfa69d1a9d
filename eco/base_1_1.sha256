148775387e05cd7494e00d28a392cab862f538e786dc68488f30676d36ae8ff9  build/pnr/6_final.def
42d26a26ccec3c48683322a9ec1de8e1c5e0a9c5166ad820a55c6fe9538e427c  build/eco/revb/6_final.def
3f55a1356db553bc1daf10c36c58dd26b44ced7133d4a0b8f84a067f950e6ef2  build/pnr/xbs_slice.gds
2f481b63552df987e889c8c5531e38971ccb019c57837c901b9163a166149d13  build/eco/revb/xbs_slice.gds
