8f701c8e0f5730e1ca25ec6cb26944a4408ad5b3a4a5d978b0b4687c9e084cd9  build/fast/drop/final.def
