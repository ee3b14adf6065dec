7f108279da3a004be841781474fcc4e76a7c7707a171a6b08ee773a438a5d0c5  build/mvi/final.def
