24d39b7dbeb343555706e8ed51c0c084c34bdbf5a4676131cc9573d2e76946c4  build/eco/final.def
